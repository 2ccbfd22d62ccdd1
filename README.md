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

The picture is made by `make doc/layout.png` from revision A's final routed
layout (signed off in s07): delay buffers in two staggered rows at the north edge, sine tables
along the south edge, and the SRAM-free band between them.

## Status

Release 1.1 is the design at commit 4a2dc2a, and the commits after it change
only records and documents. It delivers revisions A and B of release 1.0 and
the speed grade B146, and all three are signed off in the outline fixed at
RTL freeze. `make signoff` from a clean checkout of commit 1d44f97 (run s12,
133 minutes) rebuilt the three layouts byte for byte against the ones that
the sign-off runs judged, built every hand-off view (the committed ones
matched), and gave `SIGNOFF PASS penola_dsc: 30 passed`,
`SIGNOFF PASS penola_dsc_b: 31 passed` and
`SIGNOFF PASS penola_dsc_b146: 31 passed`, with the recorded figures. Every
own check passed after each. The commits up to 4a2dc2a only move the
place-and-route tool's own commands into `tools/` and change comments, and
with them the layouts rebuild with the same DEF, netlist, SPEF and GDS.
Nothing stands in the pending list.

The release runs with the release bars were s07 for revisions A and B
(`SIGNOFF PASS`, 31 and 32 checks) and s11 for the grade (32 checks).
Revision B's configuration also holds its ports, pins, pin order and outline
to revision A's routed layout (no change), and the grade's does the same. The
grade's first sign-off (s08) had failed on the slew of one net round lane 7's
delay buffer. The fix keeps the band north of that buffer clear of cells and
gives the last repair after routing more margin (r12). The kit's extra DRC
rules passed on the final layouts of A and B (s09, s10), and the density
rules were not run. The release notes, with what was not run and the known
weaknesses, are in `doc/release.rst`.

RTL freeze is declared at commit b1bbdc3 (the RTL last changed in d6d16ed).
The outline fixed then is a core of 5,233.9 x 1,164.2 um in a die of
5,254.1 x 1,186.9 um, and the locked limits hold the die area to it.
Revision B is the patch set in `eco/revision_b/` (RTL, bench, model) that
`make rev-b-source` applies to a copy of revision A's sources, so revision A
still rebuilds from its own files.

## Targets

| Target (the specification's) | Revision A | Revision B | Speed grade B146 |
|---|---|---|---|
| Core clock 128 MHz, slow corner, 5% OCV, setup uncertainty 0.25 ns | setup slack +0.771 ns (func), +4.123 ns (shift), s07 | +0.668 ns (func), +4.645 ns (shift), s07 | clk at 146.29 MHz: +0.178 ns (func), +3.386 ns (shift), s10 |
| Hold 50 ps, fast corner | hold slack +0.036 ns, s07 | +0.044 ns, s07 | +0.029 ns, s10 |
| Port budgets, registers on port paths near the mean clock arrival | sdc and clocks pass, spread 0.165 ns, s07 | pass, spread 0.144 ns, s07 | pass, spread 0.085 ns, s10 |
| Spectrum in to out at most 8 cycles, equal across lanes | 7 cycles, spread 0, s07 | 7 cycles, spread 0, s07 | 7 cycles, spread 0, s10 |
| A frame per 256 cycles on each lane | 256 cycles, s07 | 256 cycles, s07 | 256 cycles, s10 |
| Maximum transition 1.0 ns | electrical passes, s07 | electrical passes, s07 (failed in s05, fixed) | electrical passes, worst 0.869 ns, s10 (failed in s08, fixed in r12) |
| Static IR drop 3% per rail | 0.114%, fed at the chip's TopMetal2 crossings, s07 | 0.132%, s07 | 0.145%, s10 |
| Utilization 60% with revision A, at most 65% with revision B | 59.7%, s07 | 63.48%, s07 and own check | 63.50%, s10 and own check |
| About 106,000 cells | 104,437 synthesized, s07 | 110,112 synthesized, s07 | 111,674 synthesized, r10 |
| DRC and LVS clean | 0 markers, LVS clean, s07 (extra rules: 0 markers, s09) | 0 markers, LVS clean, s07 (extra rules: 0 markers, s10) | 0 markers, LVS clean, s10 |
| Same outline, pins, macro placement and grid in revision B | reference | 0 changes in ports, pins, pin order, outline (s07); 16 macros and 106,551 supply shapes equal (own check, r07) | 0 changes in ports, pins, pin order, outline (s10); macros and supply shapes equal (own check) |
| Clock insertion for the top (not a target) | clk 1.70 ns slow, 0.73 ns fast, s07 | 1.79 ns slow, 0.77 ns fast, s07 | 1.831 ns slow, 0.813 ns fast, s10 |

Runs are listed in `runs/README.rst`, and `runs/signoff.csv` holds the
recorded figures of both revisions and the grade (`penola_dsc`, `penola_dsc_b`
and `penola_dsc_b146`).

## Use

The test command, which CI runs on every landing:

    make ci

For revisions A and B and the speed grade side by side, each in its own
order and log in `build/ci/`, it runs the reference model's self-test, the
sign-off command's lock, design, bench, coverage and mutant checks, the flow
at full size through detailed routing and GDS, a gate on the flow's last
stage (placement, supplies, slack, slew against the slow corner's RC and
router markers), the equivalence proof of the routed netlist against the RTL,
the sign-off command's early check on the placed design, and the project's
own checks of the floorplan, scan shift and reset X. For revision B it also
holds macros, outline and every supply shape to revision A's routed layout
and its utilization to 65%, and the grade's the same and its core reset tree.
The own checks' bad inputs are run once.

Other targets: `make bench` and `make bench-4state` (testbench),
`make model` (Murphi models of the frame scheduler, outside CI), `make synth`
to `make gds` (one per stage), the same for revision B with a `-b` suffix
(`make gds-b`, `make bench-b`) and for the grade with `-b146`, `make handoff`, `make handoff-b` and `make handoff-b146` (the
views for the chip's top, see `doc/integration.rst`), `make views` to renew
the committed views, `make retime` (a routed database under other constraints), `make extra-drc`
and `make extra-drc-b` (the kit's extra DRC rules, hours on one core), and
`make signoff` (the whole sign-off of the three and the own checks).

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
| `runs/` | table and records of the runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The design has one level, so flat timing across a hierarchy does not apply.
