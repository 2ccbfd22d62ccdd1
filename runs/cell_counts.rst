Cell counts by unit
===================

Synthesis of the whole RTL at ``LANES`` = 8 gave 104,453 cells, of which
16,243 are registers, against the 106,000 planned (run r01, commit 1d07886,
``make synth``, which writes ``reports/1_synth.units.txt``). The RTL has not
changed since, and sign-off s03 counted 104,437 synthesized cells. Eight lanes
come nearest the plan: seven would give about 92,000 and nine about 117,000,
since a lane is 12,800 cells and the shared logic about 1,600.

Revision B (commit 68b6b50, ``make synth-b``, which synthesizes the patched copy
in ``build/penola_dsc_b``) gives 110,128 cells, of which 18,419 are registers,
272 more per lane. Its logic without the 16 SRAMs (1,596,727 um2) grows from
1,610,584 to 1,757,546 um2, or 9.1%, which the plan put at 8 to 10%. Almost
all of it lands in ``delay_model`` (the wide rate and model delay, the ACCEL
sets), ``lane_registers`` (the two new shadows), ``phase_slope`` (the two
offset holders and the channel 0 select) and ``slope_queue`` (eight tag bits).
The new clock gates of the pending and active sets and the shadows are listed
with the lanes' other gates. Area comes from the slow-corner Liberty, with each
SRAM counted in its wrapper's unit.

Revision A's routed design added 27.6% to the synthesized logic (1.611 mm2 of
logic became 2.054 mm2 of cells in sign-off s03). The same growth on B's
1.758 mm2 gives 2.242 mm2 of cells and, with the SRAMs, 63.0% of the frozen
core against the specification's 65%. That is an estimate from synthesis; the
measured figure is on B's routed database.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, A
     - Cells, B
     - Area, A (um2)
     - Area, B (um2)
     - B - A (um2)
   * - ``rotator``
     - 41,498
     - 41,400
     - 468,534
     - 467,079
     - -1,455
   * - ``frame_scheduler``
     - 12,231
     - 12,463
     - 219,289
     - 221,974
     - +2,685
   * - ``frame_reader``
     - 11,189
     - 11,216
     - 194,676
     - 195,203
     - +527
   * - ``delay_model``
     - 8,076
     - 10,904
     - 137,968
     - 214,067
     - +76,099
   * - ``slope_queue``
     - 7,744
     - 8,047
     - 149,925
     - 154,701
     - +4,776
   * - ``lane_registers``
     - 5,198
     - 5,789
     - 91,817
     - 121,708
     - +29,891
   * - ``phase_slope``
     - 4,840
     - 6,473
     - 68,606
     - 100,981
     - +32,375
   * - ``delay_buffer`` (with its 512x64 SRAM)
     - 5,148
     - 5,097
     - 1,291,069
     - 1,290,741
     - -328
   * - ``sample_packer``
     - 4,138
     - 4,155
     - 87,413
     - 87,527
     - +114
   * - ``sine_table``
     - 2,120
     - 2,150
     - 42,012
     - 42,227
     - +215
   * - ``sram_256x32`` wrapper (with its SRAM)
     - 234
     - 335
     - 397,920
     - 398,722
     - +802
   * - ``penola_lane`` (input and broadcast registers)
     - 424
     - 424
     - 20,771
     - 20,773
     - +2
   * - clock gates of the lanes
     - 76
     - 146
     - 965
     - 2,238
     - +1,273
   * - ``register_bridge``
     - 722
     - 718
     - 12,256
     - 12,323
     - +67
   * - ``apb_slave``
     - 326
     - 324
     - 6,467
     - 6,402
     - -65
   * - ``spectrum_transport``
     - 273
     - 273
     - 13,343
     - 13,343
     - +0
   * - ``frame_timer``
     - 196
     - 194
     - 3,968
     - 3,952
     - -16
   * - top and reset synchronizers
     - 20
     - 20
     - 312
     - 312
     - +0
   * - Total
     - 104,453
     - 110,128
     - 3,207,311
     - 3,354,273
     - +146,962

The rotator's four 16 x 17 multipliers are 40% of the block.
