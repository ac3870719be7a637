RTL frozen again at commit e66e2be
==================================

After release 1.0 the bench found three functional misses of the frozen RTL.
Each was a failing run first, kept in the bench's run list as a listed miss,
and each is the reason for one change at its cause in commit e66e2be, which
is the RTL freeze point from then on.

.. list-table::
   :header-rows: 1

   * - case
     - failing run before
     - cause
     - change
   * - C15: a purge that reaches a group in the sweep after a configuration
       change
     - the purge was counted against a port whose pool entries the sweep
       was freeing, and the port's ready stayed low for good
     - the ingress took ``purge_valid`` while ``link_initializing`` was high
     - the ingress drops a purge that arrives in the sweep
       (``rpb_partition``)
   * - C12: ``link_reset`` rising while a port takes a TLP
     - the port stalled until a core reset
     - the link manager masked the port's request with ``flush_pending``, so
       the TLP could not finish and the flush waited for a quiet port
     - the request is no longer masked; the TLP finishes, then the flush runs
       (``rpb_link_manager``)
   * - C13: a second ``MBIST_START`` during a memory test
     - done rose before the second March C- had run
     - the partition control ignored the start in its ``TESTING`` state
     - a start in ``TESTING`` restarts March C- (``rpb_partition_control``)

The former listed misses run inside ``link_down`` (a ``link_reset`` inside a
1,031-DW TLP of group 3), ``mbist`` (a second start near the end of the
test) and ``configuration`` (ready after each change checked in the shared
reconfiguration task). ``tb/misses`` now lists no run.

Function checks on the RTL of commit e66e2be and the bench of commit c869b52,
``signoff run signoff/<level>.toml --only bench,mutants,coverage`` with an
own output folder:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - lines, branches
     - mutants (control)
     - survivors
   * - ``function-top-next``
     - 17 of 17 runs pass
     - 99.49%, 98.55%
     - 28 of 30 (18 of 20)
     - 3, 14, 98, 99
   * - ``function-partition-next``
     - 16 of 16 runs pass
     - 99.37%, 98.56%
     - 28 of 30 (14 of 20, the bar)
     - 8, 29, 96, 99, 100, 101, 105, 107

The ``mbist`` run takes 33,442 cycles and ``link_down`` 10,452; the longest
runs take 14.4 s and 13.6 s of the 40 s that sign-off allows a run. The
reasons for each survivor stand in the bench's notes. The layouts of this
RTL are built by the next ``make signoff``; the release 1.0 layouts hold the
RTL before it.
