Cell counts by unit
===================

Synthesis of the whole RTL at ``LANES`` = 8 gave 104,453 cells, of which
16,243 are registers, against the 106,000 planned (run r01, commit 1d07886,
``make synth``, which writes ``reports/1_synth.units.txt``). The RTL has not
changed since, and sign-off s03 counted 104,437 synthesized cells. Eight lanes
come nearest the plan: seven would give about 92,000 and nine about 117,000,
since a lane is 12,800 cells and the shared logic about 1,600.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Per lane
   * - ``rotator``
     - 41,498
     - 5,187
   * - ``frame_scheduler``
     - 12,231
     - 1,529
   * - ``frame_reader``
     - 11,189
     - 1,399
   * - ``delay_model``
     - 8,076
     - 1,010
   * - ``slope_queue`` (with its clock gate)
     - 7,789
     - 974
   * - ``lane_registers`` (with its clock gate)
     - 5,229
     - 654
   * - ``delay_buffer``
     - 5,148
     - 644
   * - ``phase_slope``
     - 4,840
     - 605
   * - ``sample_packer``
     - 4,138
     - 517
   * - ``sine_table`` (with its SRAM wrapper)
     - 2,354
     - 294
   * - ``penola_lane`` (input and broadcast registers)
     - 424
     - 53
   * - ``register_bridge``
     - 722
     -
   * - ``apb_slave``
     - 326
     -
   * - ``spectrum_transport``
     - 273
     -
   * - ``frame_timer``
     - 196
     -
   * - top and reset synchronizers
     - 20
     -
   * - Total
     - 104,453
     -

The rotator's four 16 x 17 multipliers are 40% of the block.
