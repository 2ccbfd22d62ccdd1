s16 to s18: release 1.2
=======================

Release runs of the three designs (s16), ``make signoff`` of all three from
a clean checkout (s17), and the kit's extra DRC rules on A and B (s18).

Release runs (s16)
------------------

``signoff run CONFIG --release -j 6`` ran on the release 1.2 layouts of all
three designs in the working checkout of commit aad8e0f, one design at a
time, each with its own ``--out`` (``build/signoff_release_a``, ``_b``,
``_b146``). The layouts are those of s15: DEF sha256 5afb9b0c (A), 61d034cc
(B) and b4ee5b0b (the grade).

::

    SIGNOFF PASS penola_dsc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS penola_dsc_b: 32 passed; not applicable: levels, faults
    SIGNOFF PASS penola_dsc_b146: 32 passed; not applicable: levels, faults

The lock check passed in each, so the locked limits equal the committed
ones. The record check passed in each against ``runs/signoff.csv`` (20 of 20
figures), so every recorded figure of s15 came out again. The rebuilt check
passed, so ``views/`` equals the views of these layouts.

These runs judged revision B's bench and the mutant proofs as merged in s14,
which the whole runs of B and the grade in s15 had not (s15). Their bench,
coverage and mutant checks passed:

.. list-table::
   :header-rows: 1

   * - Figure (s16)
     - Revision A
     - Revision B
     - Grade
   * - Mutants, all / control
     - 90% / 80%
     - 90% / 75%
     - 93.3% / 75%
   * - Setup, functional mode, slow corner
     - +0.233 ns
     - +0.202 ns
     - +0.331 ns
   * - Hold, functional mode, fast corner
     - +0.010 ns
     - +0.018 ns
     - +0.036 ns
   * - Time of the run
     - 29 min
     - 35 min
     - 39 min (2,318 s)

Each ran beside the kit's extra DRC rules on A and B (below), on the other
cores. The first release run of revision B was ended by the system for memory
after 11 minutes (it had passed its checks up to ``frozen``), with no
verdict; a swap file of 24 GB was then added to the machine and the run
was started again from the beginning. The verdicts above are of the second
run.

make signoff from a clean checkout (s17)
----------------------------------------

A fresh clone of commit aad8e0f in ``/var/cache``, with an empty home
folder, first ran ``make -j2 gds gds-b gds-b146 power-sources`` (348 s) while
the release runs waited for memory, and then ``make -j2 signoff
HANDOFF_JOBS=4``, which found those layouts up to date and built the
hand-off views of all three, signed each off and ran its own checks. It
ended with exit 0 after 7,144 s.

::

    SIGNOFF PASS penola_dsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS penola_dsc_b: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS penola_dsc_b146: 31 passed; not applicable: lock, levels, faults

The three rebuilt layouts are byte for byte those of s15 and s16: DEF sha256
5afb9b0c, 61d034cc and b4ee5b0b, and the same GDS. The rebuilt check passed
for all three, so the views built in the clone equal ``views/``. The record
check passed for all three (20 of 20 figures). The lock check reads "not
applicable" in the clone, which holds no copy of the locked files beside it.

Every own check passed after each run: the mutant proofs (8 a design, each
negative case failing), the flow gate, equivalence of the routed netlist
with the RTL (eqcheck exit 0), the floorplan check with the transport and
table word regions, the same-layout checks (A against its release 1.1
digest, B and the grade against A), utilization (59.69%, 63.21% and
63.84%), the scan shift through all 16 chains, the reset X simulation and
the reset release tree; after A's run, also the bad inputs of every own
check, each failing as it must.

The run shared the machine with the kit's extra DRC rules on A and B (s18).

The kit's extra DRC rules (s18)
-------------------------------

``signoff run signoff/penola_dsc_extra_drc.toml --only drc -j 1`` and the
same with ``penola_dsc_b_extra_drc.toml``, one core each, on copies of A's
and B's release 1.2 GDS and DEF (the same bytes as s15), started at the
beginning of s16:

::

    A: PASS  drc  3 of 3 items passed, 16535 s   (862 KLayout rules, 0 markers)
    B: PASS  drc  3 of 3 items passed, 17413 s   (862 KLayout rules, 0 markers)

GDS against database: 0 shapes missing, 0 cells different, in both. The
density rules were not checked (release notes). The grade's run was not
started: with the release runs and s17 beside them, the machine had memory
for two such runs, and one takes about five hours on a core.
