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

Speed grade B146
----------------

The grade (``make synth-b146``, revision B's sources with ``eco/b146/rtl.patch``,
synthesized for ``clk`` at 6.836 ns) gives 111,674 cells, of which 18,451 are
registers: 32 more than revision B, four per lane (the two carry flops of the
model's low halves, its registered overflow select and the slope queue's held
head tag). Synthesis for the shorter period alone, on revision B's unchanged
RTL, already adds 1,274 cells and 6,089 um2, mostly faster adders in the model
and the rotator (run r09). The grade's logic without the SRAMs is 1,772,319 um2,
0.8% more than revision B's 1,757,546 um2 at 128 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, B
     - Cells, B's RTL at 6.836 ns
     - Cells, B146
     - Area, B (um2)
     - Area, B's RTL at 6.836 ns (um2)
     - Area, B146 (um2)
     - B146 - B (um2)
   * - ``rotator``
     - 41,400
     - 41,651
     - 41,902
     - 467,079
     - 470,710
     - 474,127
     - +7,048
   * - ``frame_scheduler``
     - 12,463
     - 12,442
     - 12,482
     - 221,974
     - 221,881
     - 222,073
     - +99
   * - ``delay_model``
     - 10,904
     - 11,438
     - 11,235
     - 214,067
     - 216,352
     - 218,504
     - +4,437
   * - ``frame_reader``
     - 11,216
     - 11,208
     - 11,201
     - 195,203
     - 193,761
     - 193,984
     - -1,219
   * - ``slope_queue``
     - 8,047
     - 8,040
     - 8,166
     - 154,701
     - 154,739
     - 156,578
     - +1,877
   * - ``lane_registers``
     - 5,789
     - 6,260
     - 6,288
     - 121,708
     - 122,746
     - 123,075
     - +1,367
   * - ``phase_slope``
     - 6,473
     - 6,596
     - 6,618
     - 100,981
     - 102,030
     - 102,427
     - +1,446
   * - ``sample_packer``
     - 4,155
     - 4,120
     - 4,153
     - 87,527
     - 87,414
     - 87,551
     - +24
   * - ``delay_buffer`` (with its 512x64 SRAM)
     - 5,097
     - 5,097
     - 5,124
     - 1,290,741
     - 1,290,421
     - 1,291,055
     - +314
   * - ``sine_table`` and the ``sram_256x32`` wrapper (with its SRAM)
     - 2,485
     - 2,442
     - 2,409
     - 440,949
     - 440,834
     - 440,416
     - -533
   * - other units and clock gates
     - 2,099
     - 2,108
     - 2,096
     - 59,343
     - 59,474
     - 59,257
     - -86
   * - total
     - 110,128
     - 111,402
     - 111,674
     - 3,354,273
     - 3,360,362
     - 3,369,046
     - +14,773

Revision B's routed cells grew 29.2% over its synthesized logic (1.758 mm2 to
2.271 mm2, s07). The same growth on the grade's 1.772 mm2 gives 2.290 mm2 of
cells and 63.8% of the frozen core, within the 2.364 mm2 that 65% leaves for
cells. That is an estimate from synthesis; the measured figure is on the
grade's routed database.
