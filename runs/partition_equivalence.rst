Equivalence of the placed partition
===================================

Runs ``partition-equivalence-1`` (failed) and ``partition-equivalence-2`` to ``-5``
(passed). The check proves the placed netlist equal to the RTL in two steps: the RTL
against the synthesized netlist, guided by the synthesis stages, and the synthesized
netlist against the placed one. Placement keeps every register and its name, so the
second step pairs registers one to one and compares only the logic between them.

First attempt
-------------

The first job compared the RTL straight with the placed netlist, in one step, with free
registers and an x in the reference held to one value. It ran out of its 15 minute budget
with no answer, and reported 1,850 registers for which it found no partner
(``tools/logs/partition_equivalence.txt``).

Three causes were found. The reference had been written from the RTL of a later moment
than the netlist, since the RTL was being edited, so registers could not pair. Placement
repair rebuilds cones of logic, which the synthesis stages no longer describe. And the
reference has an x where ``rpb_replay_reader`` reads past the end of a vector
(``rpb_replay_reader.sv``, line 272), where the netlist takes some value, so with the x
held to one value the search kept finding registers that differ in states the design
never reaches.

Fix
---

* Synthesis copies its sources to ``build/rpb_partition/sources``, and the reference is
  written from that copy.
* The check runs in two steps as above.
* Where the reference names an x, the check lets the netlist take any value there.

.. list-table::
   :header-rows: 1

   * - run
     - step
     - verdict
     - time
   * - ``partition-equivalence-1``
     - RTL against the placed netlist
     - INCONCLUSIVE
     - 15 min (budget)
   * - ``partition-equivalence-2``
     - RTL against the synthesized netlist
     - EQUIVALENT
     - 39 s
   * - ``partition-equivalence-2``
     - synthesized against the placed netlist, registers paired
     - EQUIVALENT
     - 9 s

The same two steps passed on ``partition-place-4``, ``-5`` and ``-6``, in 30 to 40 s and
about 10 s, as part of ``make ci`` and ``make equivalence-partition``. The verdicts are kept in ``tools/logs/partition_equivalence.txt``.

What the proof leaves out
-------------------------

Glitches on clocks and resets are not looked for, since the partition has two clocks, and
an x of the RTL may take any value. Scan is not stitched
yet, so its chains are not part of the proof.
