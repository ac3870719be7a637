First synthesis of the partition
================================

Runs ``partition-synth-1`` and ``partition-synth-2``, each at both values of
``BANK_GROUPS``. The first used the first RTL that elaborated with every unit present. The
second used the RTL about 80 minutes later, with every unit wired into ``rpb_partition``;
its sources are the ones ``make synth-partition`` copies to
``build/rpb_partition/sources``. Neither RTL had passed the top-level testbench, so these
counts size the floorplan and will move as the RTL settles.

Cell counts
-----------

Every run uses the slow corner with LVT and SLVT, registers kept as written, medium effort
and the flow constraints (``rpb_partition_flow.sdc``).

.. list-table::
   :header-rows: 1

   * - run
     - ``BANK_GROUPS``
     - cells
     - registers
     - cell area (um2)
     - SLVT
     - clock miss by the estimate
   * - ``partition-synth-1``
     - 2
     - 78,278
     - 13,892
     - 10,648
     - 9.4%
     - 54 ps
   * - ``partition-synth-1-bg4``
     - 4
     - 77,523
     - 13,876
     - 10,634
     - 9.8%
     - 47 ps
   * - ``partition-synth-2``
     - 2
     - 69,609
     - 12,165
     - 9,348
     - 14.3%
     - 45 ps
   * - ``partition-synth-2-bg4``
     - 4
     - 69,972
     - 12,165
     - 9,388
     - 12.9%
     - 45 ps

The two settings differ by less than 1% of cells, so the count does not decide between
them. Every run is far above the plan's 24,000 cells and 5,500 flops, and above the
partition's cell ceiling of 48,000 in the specification's limits. The estimate's miss is
on paths from registers to outputs under the estimate's port buffers. Placement repair
closes it (see the placement record).

Where the cells are
-------------------

A scratch run of the first RTL that kept every module (low effort, not used for layout)
splits the design as below. Cells are the module's own, without its children.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - registers (flat run)
   * - ``rpb_segment_writer``
     - 21,384
     - 6,300
   * - ``rpb_staging_queue`` (8 copies)
     - 12,550
     - in the writer's count
   * - ``rpb_replay_reader``
     - 18,676
     - 2,694
   * - ``rpb_ingress``
     - 10,132
     - 1,764
   * - ``rpb_link_manager``
     - 8,849
     - 1,713
   * - ``rpb_egress``
     - 2,257
     - 560
   * - ``rpb_centre_stage``
     - 1,761
     - 536
   * - ``rpb_sram_bank`` (8), ``rpb_sram_link`` (2)
     - 2,260
     - 16
   * - the rest
     - 1,168
     - 309

The writer with its staging queues and the replay reader hold three quarters of the logic.
The numbers went to the RTL engineers with the request to bring the partition under the
ceiling. Synthesis also lists the register bits that it drops: 60 bits of
``u_writer.serial`` and ``u_writer.g_source[*].u_queue.serial`` are read to no effect and
``purge_descriptor_q`` is never read (``build/rpb_partition/removed_registers.txt``).

Outline
-------

The outline follows from the synthesized cell area of ``partition-synth-2``, the macro
area and the starting utilization of 53%, with the core twice as wide as tall:

.. code-block:: text

   core area   = (9,348 + 11,938) / 0.53         = 40,162 um2
   height      = sqrt(40,162 / 2), up to 2.16 um = 142.56 um
   width       = 2 x height, up to 0.432 um      = 285.12 um
   utilization = 21,286 / 40,647                 = 52.4% (52.8% with taps)

Heights step by 2.16 um and widths by 0.432 um so that the macros sit on rows and on the M4
and M5 tracks. The 135 um of width that the macro row leaves is shared by weight: 1 for each
edge column, 1.5 for each bank channel and 2 for the centre channel. That gives an ingress
column of 13.5 um, bank channels of 20.2 um, a centre channel of 26.9 um and an egress
column of 11.6 um. Each bank channel holds two banks' arbiters and data registers and room
for about five hold buffers on each of the 2 x 138 macro inputs (some 100 um2 of ``BUFx2``
against 1,700 um2 of channel beside the macros). ``flow/floorplan.py`` writes this
derivation to ``build/rpb_partition/outline.txt`` on every run. The outline of ``partition-synth-1`` was
293.76 x 146.88 um by the same rule.
