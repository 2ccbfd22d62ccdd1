# Penola-DSC

Penola-DSC is the delay-step transient compensator of a radio-telescope station
processor, a flat block in IHP SG13G2 at 128 MHz. Each of its 8 lanes delays a
224 MSps stream of 8-bit samples by up to 512 samples, sends 512-sample frames
to the polyphase filterbank, replays the three frames before every step of the
integer delay, and rotates the returning spectra by a phase slope that corrects
the rest of the delay. It holds about 104,000 synthesized cells and 16 SRAMs in
a 4.5:1 strip.

![Routed revision A](doc/layout.png)

The picture is made by `make doc/layout.png` from the routed run r04: delay buffers in two staggered rows at the north edge, sine tables along the south edge, and the SRAM-free band between them.

## Status

Revision A is signed off: the whole sign-off run s03 on the routed database in
the outline fixed at RTL freeze (commit 7538ef2) ended in `SIGNOFF PASS`, with
29 checks passed, and the project's own checks pass on the same layout.
`make signoff` from a clean checkout of commit 40463a1 rebuilt the layout
(identical, the record check matched `runs/signoff.csv`), gave `SIGNOFF PASS`
again, and ran every own check to a pass. The
kit's extra DRC rules and its density rules were not run (a release leaves
them out above 10,000 cells). Revision B is not started. Nothing stands in the
pending list.

RTL freeze is declared at commit b1bbdc3 (the RTL last changed in d6d16ed).
Later RTL changes need a reason from a report, a review or a failing test.
The outline fixed then is a core of 5,233.9 x 1,164.2 um in a die of
5,254.1 x 1,186.9 um.

## Targets

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 128 MHz, slow corner, 5% OCV, setup uncertainty 0.25 ns | setup slack +0.753 ns (func), +4.164 ns (shift) | s03 |
| Hold 50 ps, fast corner | hold slack +0.058 ns | s03 |
| Port budgets, skew at port registers | sdc and clocks pass, port skew 0.155 ns | s03 |
| Spectrum in to out at most 8 cycles, equal across lanes | 7 cycles, spread 0 | bench, s03 |
| A frame per 256 cycles on each lane | 256 cycles | bench workload, s03 |
| Maximum transition 1.0 ns | electrical passes | s03 |
| Static IR drop 3% per rail | 0.128%, fed at the chip's TopMetal2 crossings | s03 |
| Utilization 60% with revision A | 59.9% | r04, s03 |
| About 106,000 cells | 104,437 synthesized, 99,591 logic cells | s03 |
| DRC and LVS clean | 0 markers, LVS clean (extra DRC rules not run) | s03 |
| Revision B at most 65% in the same outline | not started | |

Figures name their run in `runs/README.rst`, and `runs/signoff.csv` holds the
figures of s03.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design,
bench and mutant checks, the flow at full size through detailed routing and
GDS, a gate on the flow's last stage (placement, supplies, slack and router
markers against `signoff/pending`), the equivalence proof of the routed
netlist against the RTL, the sign-off command's early check on the placed
design, and the project's own checks of the floorplan, scan shift and reset X,
with the bad inputs that each must reject.

Other targets: `make bench` and `make bench-4state` (testbench), `make model`
(Murphi models of the frame scheduler, outside CI), `make synth` to
`make gds` (one per stage), `make handoff` (GDS, LEF, Liberty per corner,
netlist, SPEF, SDC and pin order), and `make signoff` (the whole sign-off and
the own checks).

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`. Only `SIGNOFF PASS` is signed off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `penola_dsc` |
| `tb/` | self-checking testbench with its eleven runs |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Tcl flow by stage, with the block's setup, floorplan, power grid, clock and ECO files |
| `checks/` | the project's own checks, with bad inputs in `tests/cases/checks/` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, scheduler rules, plan review and integration notes |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design has one level, so flat timing across a hierarchy does not apply.
