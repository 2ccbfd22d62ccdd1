# Penola-DSC

Penola-DSC is the delay-step transient compensator of a radio-telescope station
processor, a flat block in IHP SG13G2 at 128 MHz. Each of its 8 lanes delays a
224 MSps stream of 8-bit samples by up to 512 samples, sends 512-sample frames
to the polyphase filterbank, replays the three frames before every step of the
integer delay, and rotates the returning spectra by a phase slope that corrects
the rest of the delay. It holds about 105,000 synthesized cells and 16 SRAMs in
a 4.5:1 strip. Revision B, the final RTL drop, adds a delay acceleration and a
phase offset to every lane in the same outline, pins, macro placement and power
grid. Both revisions are delivered. The speed grade B146 is revision B with the
core clock at 146.29 MHz, for stations that sample at 256 MSps, in the same
outline and pins.

![Routed revision A](doc/layout.png)

The picture is made by `make doc/layout.png` from revision A's release 1.4
layout (run r15): delay buffers in two staggered rows at the north edge, sine
tables along the south edge, the SRAM-free band between them, the transport
region at the band's east end and lane 7's blocked band at the north-east
corner.

## Status

Release 1.4 is the current release. It mends four faults in the RTL: the
rotator wrapped instead of saturating at full scale, an APB access that
`rst_n` cut just after its answer could end without an error and with zero
data, `rst_n` could move a sine-table macro's inputs inside its setup or
hold window, and an assertion of the speed grade failed when `rst_n` fell
right after a commit. All three designs are laid out again in the outline,
pins, macro placement and grid of release 1.3, on the kit's cell library
revision 0.1.4 (run r15), and sign-off of the new layouts, with its figures
recorded in `runs/signoff.csv`, gave `SIGNOFF PASS penola_dsc: 30 passed`,
`SIGNOFF PASS penola_dsc_b: 31 passed` and `SIGNOFF PASS penola_dsc_b146: 31
passed` (s24). The release runs then passed with the record check (s26:
`SIGNOFF PASS penola_dsc: 31 passed`, `SIGNOFF PASS penola_dsc_b: 32
passed`, `SIGNOFF PASS penola_dsc_b146: 32 passed`). Every own check passed
on each, and `views/` holds the hand-off views of these layouts. Nothing
stands in the pending list. A clean clone of commit e930755 with an empty
HOME rebuilt the three layouts byte for byte (s25: DEF 8ec03c69, 9d2017bb,
4298c149), and its hand-off views equal the committed ones. The whole `make
signoff` was not run from a clean checkout for this release.

Release 1.3 (commit 47fb99a) is the previous release, with the same outline,
pins, macros, grid and library, and its layouts rebuild from that commit (DEF
68d0ab61, 3bbf71ea, d66a5fdb). Every stage script of release 1.3 still runs
in release 1.4, so no script or patch of an earlier change stays in the tree
outside the build. The surviving mutants of all three designs (8 in A, 7 in
B and 6 in the grade, s24) are answered by proofs (`make proofs`). The
release notes, with what was not run and the known weaknesses, are in
`doc/release.rst`.

RTL freeze is declared at commit b1bbdc3 (the RTL last changed in d6d16ed).
After it the RTL changed only to mend the faults of release 1.4, in commits
855cdd6, 80c0113, 2318f9b and 8ae9c2a, with no new function. The outline
fixed at the freeze is a core of 5,233.9 x 1,164.2 um in a die of
5,254.1 x 1,186.9 um, and the locked limits hold the die area to it.
Revision B is the patch set in `eco/revision_b/` (RTL, bench, model) that
`make rev-b-source` applies to a copy of revision A's sources, so revision A
still rebuilds from its own files.

## Targets

| Target (the specification's) | Revision A | Revision B | Speed grade B146 |
|---|---|---|---|
| Core clock 128 MHz, slow corner, 5% OCV, setup uncertainty 0.25 ns | setup slack +0.231 ns (func), +5.156 ns (shift), s24 | +0.222 ns (func), +5.233 ns (shift), s24 | clk at 146.29 MHz: +0.159 ns (func), +4.069 ns (shift), s24 |
| Hold 50 ps, fast corner | hold slack +0.050 ns (func), +0.065 ns (shift), s24 | +0.046 ns, +0.054 ns, s24 | +0.029 ns, +0.029 ns, s24 |
| Port budgets, registers on port paths near the mean clock arrival | sdc and clocks pass, spread 0.084 ns, s24 | pass, spread 0.104 ns, s24 | pass, spread 0.124 ns, s24 |
| Spectrum in to out at most 8 cycles, equal across lanes | 7 cycles, spread 0, s24 | 7 cycles, spread 0, s24 | 7 cycles, spread 0, s24 |
| A frame per 256 cycles on each lane | 256 cycles, s24 | 256 cycles, s24 | 256 cycles, s24 |
| Maximum transition 1.0 ns | electrical passes, worst 0.850 ns, s24 | passes, worst 0.842 ns, s24 | passes, worst 0.871 ns, s24 |
| Static IR drop 3% per rail | 0.131% (VDD), 0.127% (VSS), fed at the chip's TopMetal2 crossings, s24 | 0.136%, 0.113%, s24 | 0.423%, 0.217%, s24 |
| Utilization 60% with revision A, at most 65% with revision B | 59.91%, s24 and own check | 63.54%, s24 and own check | 63.79%, s24 and own check |
| About 106,000 cells | 105,265 synthesized, s24 | 112,163 synthesized, s24 | 112,334 synthesized, s24 |
| DRC and LVS clean | 0 markers, LVS clean, s24; extra rules not run on this layout | 0 markers, LVS clean, s24; extra rules not run | 0 markers, LVS clean, s24; extra rules not run |
| Same outline, pins, macro placement and grid | equal to release 1.1's (own check against its digest: outline, 964 pins, 16 macros, 106,551 supply shapes), r15 | 0 changes in ports, pins, pin order, outline against A (s24); macros and supply shapes equal (own check, r15) | the same as B (s24, r15) |
| Clock insertion for the top (not a target), early / late | clk 1.526 / 1.723 ns slow, 0.638 / 0.729 ns fast, hand-off | 1.593 / 1.803 ns slow, 0.676 / 0.773 ns fast, hand-off | 1.549 / 1.770 ns slow, 0.689 / 0.790 ns fast, hand-off |

Runs are listed in `runs/README.rst`, and `runs/signoff.csv` holds the
recorded figures of both revisions and the grade (`penola_dsc`, `penola_dsc_b`
and `penola_dsc_b146`).

## Use

The test command, which CI runs on every landing:

    make ci

For revisions A and B and the speed grade side by side, each in its own
order and log in `build/ci/`, it runs the reference model's self-test, the
sign-off command's lock, design, bench, coverage and mutant checks, the flow
at full size through detailed routing, the hold round on sign-off's own
parasitics of the routed layout, and GDS, a gate on the flow's last
stage (placement, supplies, slack, slew against the slow corner's RC and
router markers), the equivalence proof of the routed netlist against the RTL
(through the placed netlist, see `tools/README.rst`),
the sign-off command's early check on the placed design, and the project's
own checks of the floorplan, scan shift and reset X. For revision B it also
holds macros, outline and every supply shape to revision A's routed layout
and its utilization to 65%, and the grade's the same. In every design it checks the core reset tree and
runs the mutant proofs, and checks on the RTL that no register with an
asynchronous set or reset drives a sine-table macro's inputs through logic
alone. It holds revision A to a digest of its release 1.1 layout. The own
checks' bad inputs are run once.

Other targets: `make bench` and `make bench-4state` (testbench),
`make model` (Murphi models of the frame scheduler, outside CI), `make synth`
to `make gds` (one per stage), the same for revision B with a `-b` suffix
(`make gds-b`, `make bench-b`) and for the grade with `-b146`, `make handoff`, `make handoff-b` and `make handoff-b146` (the
views for the chip's top, see `doc/integration.rst`), `make views` to renew
the committed views, `make retime` (a routed database under other constraints), `make extra-drc`,
`make extra-drc-b` and `make extra-drc-b146` (the kit's extra DRC rules, hours on one core), and
`make signoff` (the whole sign-off of the three and the own checks; `make
-n signoff` prints what it would run and starts nothing), `make eco` (the
hold round on sign-off's parasitics, stage 5_3_eco),
`make proofs` (proofs that the surviving mutants change no port where the
interface gives a value, run s14) and `make path-figures` (clock-to-output at
`rotated_*` by lane, and the transport and table word paths, from the
hand-off's parasitics).

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`. Only `SIGNOFF PASS` is signed off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of revision A, one module per file, top `penola_dsc` |
| `tb/` | self-checking testbench with its twelve runs |
| `model/` | Python reference model and the Murphi models |
| `eco/` | revision B as patches to the RTL, bench and model, the speed grade B146 as a patch on revision B's RTL, and their make rules |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Tcl flow by stage, with the block's setup, floorplan, power grid, clock and ECO files, and the hand-off |
| `checks/` | the project's own checks, with bad inputs in `tests/cases/checks/` |
| `signoff/` | sign-off configurations of both revisions and the grade, locked limits, drop-analysis feed points |
| `views/` | committed LEF abstracts and Liberty models of both revisions and the grade, made by `make views`, `make views-b` and `make views-b146` |
| `doc/` | specification, interface, scheduler rules, plan review, integration notes and release notes |
| `proofs/` | proofs of the surviving mutants against their modules (`make proofs`) |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design has one level, so flat timing across a hierarchy does not apply.
