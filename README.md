# Penola-DSC

Penola-DSC is the delay-step transient compensator of a radio-telescope station
processor, a flat block in IHP SG13G2 at 128 MHz. Each of its 8 lanes delays a
224 MSps stream of 8-bit samples by up to 512 samples, sends 512-sample frames
to the polyphase filterbank, replays the three frames before every step of the
integer delay, and rotates the returning spectra by a phase slope that corrects
the rest of the delay. It holds about 104,000 synthesized cells and 16 SRAMs in
a 4.5:1 strip. Revision B, the final RTL drop, adds a delay acceleration and a
phase offset to every lane in the same outline, pins, macro placement and power
grid. Both revisions are delivered.

![Routed revision A](doc/layout.png)

The picture is made by `make doc/layout.png` from revision A's final routed
layout (signed off in s07): delay buffers in two staggered rows at the north edge, sine tables
along the south edge, and the SRAM-free band between them.

## Status

Release 1.0 is the design at commit 018ce2e. The commits after it change
only records and documents.

Release 1.0 delivers both revisions, and both are signed off in the outline
fixed at RTL freeze. The release sign-off runs s07 ended in
`SIGNOFF PASS penola_dsc: 31 passed` for revision A and
`SIGNOFF PASS penola_dsc_b: 32 passed` for revision B, whose configuration
also holds its ports, pins, pin order and outline to revision A's routed
layout (no change). The project's own checks pass on both layouts, and
revision B's macros and every supply shape equal revision A's. Nothing stands
in the pending list. `make signoff` from a clean checkout of commit 018ce2e
rebuilt both layouts byte for byte, built both revisions' hand-off views
(the committed ones matched), and gave `SIGNOFF PASS` for both with every
figure as in s07, and every own check passed after each. The kit's extra DRC rules ran only on an earlier layout of
revision A (no marker, s06), and the density rules were not run. The release
notes, with the known weaknesses, are in `doc/release.rst`.

RTL freeze is declared at commit b1bbdc3 (the RTL last changed in d6d16ed).
The outline fixed then is a core of 5,233.9 x 1,164.2 um in a die of
5,254.1 x 1,186.9 um, and the locked limits hold the die area to it.
Revision B is the patch set in `eco/revision_b/` (RTL, bench, model) that
`make rev-b-source` applies to a copy of revision A's sources, so revision A
still rebuilds from its own files.

## Targets

| Target (the specification's) | Revision A | Revision B |
|---|---|---|
| Core clock 128 MHz, slow corner, 5% OCV, setup uncertainty 0.25 ns | setup slack +0.771 ns (func), +4.123 ns (shift), s07 | +0.668 ns (func), +4.645 ns (shift), s07 |
| Hold 50 ps, fast corner | hold slack +0.036 ns, s07 | +0.044 ns, s07 |
| Port budgets, registers on port paths near the mean clock arrival | sdc and clocks pass, spread 0.165 ns, s07 | pass, spread 0.144 ns, s07 |
| Spectrum in to out at most 8 cycles, equal across lanes | 7 cycles, spread 0, s07 | 7 cycles, spread 0, s07 |
| A frame per 256 cycles on each lane | 256 cycles, s07 | 256 cycles, s07 |
| Maximum transition 1.0 ns | electrical passes, s07 | electrical passes, s07 (failed in s05, fixed) |
| Static IR drop 3% per rail | 0.114%, fed at the chip's TopMetal2 crossings, s07 | 0.132%, s07 |
| Utilization 60% with revision A, at most 65% with revision B | 59.7%, s07 | 63.48%, s07 and own check |
| About 106,000 cells | 104,437 synthesized, s07 | 110,112 synthesized, s07 |
| DRC and LVS clean | 0 markers, LVS clean, s07 (extra rules on r04 only, s06) | 0 markers, LVS clean, s07 |
| Same outline, pins, macro placement and grid in revision B | reference | 0 changes in ports, pins, pin order, outline (s07); 16 macros and 106,551 supply shapes equal (own check, r07) |
| Clock insertion for the top (not a target) | clk 1.70 ns slow, 0.73 ns fast, s07 | 1.79 ns slow, 0.77 ns fast, s07 |

Runs are listed in `runs/README.rst`, and `runs/signoff.csv` holds the
recorded figures of both revisions (`penola_dsc` and `penola_dsc_b`).

## Use

The test command, which CI runs on every landing:

    make ci

For each revision in turn it runs the reference model's self-test, the
sign-off command's lock, design, bench, coverage and mutant checks, the flow
at full size through detailed routing and GDS, a gate on the flow's last
stage (placement, supplies, slack, slew against the slow corner's RC and
router markers), the equivalence proof of the routed netlist against the RTL,
the sign-off command's early check on the placed design, and the project's
own checks of the floorplan, scan shift and reset X. For revision B it also
holds macros, outline and every supply shape to revision A's routed layout
and its utilization to 65%. The own checks' bad inputs are run once.

Other targets: `make bench` and `make bench-4state` (testbench),
`make model` (Murphi models of the frame scheduler, outside CI), `make synth`
to `make gds` (one per stage), the same for revision B with a `-b` suffix
(`make gds-b`, `make bench-b`), `make handoff` and `make handoff-b` (the
views for the chip's top, see `doc/integration.rst`), `make views` to renew
the committed views, and `make signoff` (the whole sign-off of both
revisions and the own checks).

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`. Only `SIGNOFF PASS` is signed off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of revision A, one module per file, top `penola_dsc` |
| `tb/` | self-checking testbench with its twelve runs |
| `model/` | Python reference model and the Murphi models |
| `eco/` | revision B as patches to the RTL, bench and model, and its make rules |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Tcl flow by stage, with the block's setup, floorplan, power grid, clock and ECO files, and the hand-off |
| `checks/` | the project's own checks, with bad inputs in `tests/cases/checks/` |
| `signoff/` | sign-off configurations of both revisions, locked limits, drop-analysis feed points |
| `views/` | committed LEF abstracts and Liberty models of both revisions, made by `make views` |
| `doc/` | specification, interface, scheduler rules, plan review, integration notes and release notes |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design has one level, so flat timing across a hierarchy does not apply.
