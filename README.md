# Penola-DSC

Penola-DSC is the delay-step transient compensator of a radio-telescope station
processor, a flat block in IHP SG13G2 at 128 MHz. Each of its 8 lanes delays a
224 MSps stream of 8-bit samples by up to 512 samples, sends 512-sample frames
to the polyphase filterbank, replays the three frames before every step of the
integer delay, and rotates the returning spectra by a phase slope that corrects
the rest of the delay. It holds about 104,000 synthesized cells and 16 SRAMs in
a 4.5:1 strip.

![Routed revision A](doc/layout.png)

The picture is made by `make doc/layout.png` from the routed run r03: delay buffers in two staggered rows at the north edge, sine tables along the south edge, and the SRAM-free band between them.

## Status

Revision A is routed to GDS in the outline fixed at RTL freeze. It is **not
signed off**: the last whole sign-off run (s01 in `runs/`, on the first core)
passed 27 checks and failed three, which later commits address, and the run on
the frozen outline is recorded in `runs/signoff.csv`. Revision B is not started.
Open items stand in `signoff/pending`.

RTL freeze is declared at commit b1bbdc3 (the RTL last changed in d6d16ed).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 128 MHz, slow corner with 5% OCV, setup uncertainty 0.25 ns | setup slack +0.769 ns | s01 |
| Hold 50 ps, fast corner | hold slack +0.064 ns | s01 |
| Port budgets and clock skew at port registers | sdc and clocks pass, port skew 0.092 ns | s01 |
| Spectrum in to out at most 8 cycles, equal across lanes | 7 cycles, spread 0 | bench, s01 |
| A frame per 256 cycles on each lane | 256 cycles | bench workload, s01 |
| Maximum transition 1.0 ns | electrical passes | s01 |
| Static IR drop 3% per rail | 0.11% fed over every pin (s01); feed at the chip's TopMetal2 crossings pending | s01 |
| Utilization 60% with revision A | 59.9% | r03 |
| About 106,000 cells | 104,453 synthesized (99,591 logic cells) | r01, s01 |
| DRC and LVS clean | 0 markers, LVS clean (extra rules not run) | s01 |
| Revision B at most 65% in the same outline | not started | |

Figures name their run in `runs/README.rst`. s01 was made on the first core
(5,390 x 1,198 um) at commit 1d07886. The frozen core is 5,233.9 x 1,164.2 um.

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
