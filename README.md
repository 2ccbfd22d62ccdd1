# Penola-DSC

Penola-DSC is the delay-step transient compensator of a radio-telescope station
processor, a flat block in IHP SG13G2 at 128 MHz. Each of its 8 lanes delays a
224 MSps stream of 8-bit samples by up to 512 samples, sends 512-sample frames
to the polyphase filterbank, replays the three frames before every step of the
integer delay, and rotates the returning spectra by a phase slope that corrects
the rest of the delay. It holds about 104,000 synthesized cells and 16 SRAMs in
a 4.5:1 strip. Revision B, the final RTL drop, adds a delay acceleration and a
phase offset to every lane in the same outline, pins, macro placement and power
grid. Both revisions are delivered. The speed grade B146 is revision B with the
core clock at 146.29 MHz, for stations that sample at 256 MSps, in the same
outline and pins.

![Routed revision A](doc/layout.png)

The picture is made by `make doc/layout.png` from revision A's release 1.3
layout (run r14): delay buffers in two staggered rows at the north edge, sine
tables along the south edge, the SRAM-free band between them, the transport
region at the band's east end and lane 7's blocked band at the north-east
corner.

## Status

All three designs are implemented and signed off on the kit's own revision of
the SG13G2 cell library, revision 0.1.4, at every corner (*Library update
1.3* in `doc/specification.rst`, run r14). Release 1.2 was signed off on the
platform's copy, revision 0.1.3, on which its layouts of A and B missed setup
and hold when timed on 0.1.4 (r14). The flow, the hand-off, the own checks
and each sign-off configuration read 0.1.4, and a stage after routing repairs
hold on sign-off's own parasitics of each corner.

Release 1.3 is the current release. Each design passed its release run on
revision 0.1.4 (s19): `SIGNOFF PASS penola_dsc: 31 passed`, `SIGNOFF PASS
penola_dsc_b: 32 passed` and `SIGNOFF PASS penola_dsc_b146: 32 passed`.
`make signoff` from a clean checkout of commit a287b11 (s22) rebuilt the
three layouts byte for byte and gave `SIGNOFF PASS` for all three (30, 31
and 31 passed), with every own check passing. Nothing stands in the pending
list.

Release 1.2 (commit aad8e0f) is the previous release, with the same RTL,
outline, pins, macros and grid, and its layouts rebuild from that commit (DEF
5afb9b0c, 61d034cc, b4ee5b0b). The library change landed as a setting of each
design, switched off, until each design was switched with its figures and
views, and the setting was then taken out (r14). The surviving mutants of
all three designs are answered by proofs (`make proofs`) and one new check in
revision B's bench (s14). The release notes, with what was not run and the
known weaknesses, are in `doc/release.rst`.

RTL freeze is declared at commit b1bbdc3 (the RTL last changed in d6d16ed).
The outline fixed then is a core of 5,233.9 x 1,164.2 um in a die of
5,254.1 x 1,186.9 um, and the locked limits hold the die area to it.
Revision B is the patch set in `eco/revision_b/` (RTL, bench, model) that
`make rev-b-source` applies to a copy of revision A's sources, so revision A
still rebuilds from its own files.

## Targets

| Target (the specification's) | Revision A | Revision B | Speed grade B146 |
|---|---|---|---|
| Core clock 128 MHz, slow corner, 5% OCV, setup uncertainty 0.25 ns | setup slack +0.232 ns (func), +4.357 ns (shift), s19 | +0.352 ns (func), +5.061 ns (shift), s19 | clk at 146.29 MHz: +0.325 ns (func), +3.430 ns (shift), s19 |
| Hold 50 ps, fast corner | hold slack +0.042 ns (func), +0.075 ns (shift), s19 | +0.049 ns, +0.049 ns, s19 | +0.040 ns, +0.055 ns, s19 |
| Port budgets, registers on port paths near the mean clock arrival | sdc and clocks pass, spread 0.170 ns, s19 | pass, spread 0.285 ns, s19 | pass, spread 0.124 ns, s19 |
| Spectrum in to out at most 8 cycles, equal across lanes | 7 cycles, spread 0, s19 | 7 cycles, spread 0, s19 | 7 cycles, spread 0, s19 |
| A frame per 256 cycles on each lane | 256 cycles, s19 | 256 cycles, s19 | 256 cycles, s19 |
| Maximum transition 1.0 ns | electrical passes, worst 0.854 ns, s19 | passes, worst 0.871 ns, s19 | passes, worst 0.865 ns, s19 |
| Static IR drop 3% per rail | 0.171%, fed at the chip's TopMetal2 crossings, s19 | 0.142%, s19 | 0.206%, s19 |
| Utilization 60% with revision A, at most 65% with revision B | 59.71%, s19 and own check | 63.54%, s19 and own check | 63.80%, s19 and own check (r14) |
| About 106,000 cells | 104,437 synthesized, s19 | 110,112 synthesized, s19 | 111,658 synthesized, s19 |
| DRC and LVS clean | 0 markers, LVS clean, s19 and s22; extra rules 0 markers (s23) | 0 markers, LVS clean, s19 and s22; extra rules 0 markers (s23) | 0 markers, LVS clean, s19 and s22; extra rules 0 markers (s23) |
| Same outline, pins, macro placement and grid | equal to release 1.1's (own check against its digest: outline, 964 pins, 16 macros, 106,551 supply shapes), s22 | 0 changes in ports, pins, pin order, outline against A (s19); macros and supply shapes equal (own check, s22) | the same as B (s19); own checks in r14 |
| Clock insertion for the top (not a target), early / late | clk 1.632 / 1.854 ns slow, 0.699 / 0.798 ns fast, hand-off | 1.659 / 1.888 ns slow, 0.704 / 0.806 ns fast, hand-off | 1.690 / 1.911 ns slow, 0.722 / 0.826 ns fast, hand-off |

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
router markers), the equivalence proof of the routed netlist against the RTL,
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
