Logging interval
================

The logger counts the applied tap updates while logging is on and logs an
update when the count before it is a multiple of 2^interval, so the first
update after logging is turned on is always logged (specification, Logger).
Every case except log_interval passes with a one-line fault in that count,
the count's increment condition inverted in ``iqse_logger``:

.. code-block:: verilog

    else if (!(log_strobe && fill_applied))     // design: log_strobe && fill_applied

The count then grows in every cycle except the one of an applied update.
Updates come every 64 cycles, so it grows by 63 between two of them, which
is -1 modulo 2^interval for every interval up to 6. The faulty logger
therefore also logs every 2^interval-th update and differs only in which
one. It logs the first update after the enable only when the number of
cycles from the enable to that update is a multiple of 2^interval.

Why the earlier cases passed
----------------------------

We printed the count at every applied update in a simulation of the
faulty logger with the locked bench. Three locked cases log with an
interval above 0: workload (interval 1), log_burst (interval 1, written
while logging) and skew (interval 2). In workload and skew the count at the
first applied update was 168, a multiple of 4, and in log_burst the count
was even at the first update with interval 1. The faulty logger logged the
same updates as the design in all three, and the two earlier log status
cases log at interval 0, where every update is logged.

The new case
------------

``log_interval`` in the log status bench turns logging on eight times, at
eight window offsets with intervals 1 to 4. Each run lasts 2^interval + 2
updates, so it logs the first update and the 2^interval-th after it.
``LOG_STATUS`` is read at T + 50 of every window, and all 16 entries are
read back at the end with logging off. The generator asserts the logged
updates from the model, and that each entry's tap words carry UPDATES[3:0]
of the update it logged. The bench compares every answer with the model
and follows the count on its own, and it requires 16 entries, no drop, 40
updates or more with logging on and no entry due, and enables at six or
more window offsets.

.. list-table::
   :header-rows: 1

   * - run
     - interval
     - enable at
     - updates logged (UPDATES after each)
   * - 0
     - 1
     - T + 49
     - 2 and 4
   * - 1
     - 2
     - T + 3
     - 6 and 10
   * - 2
     - 2
     - T + 58
     - 13 and 17
   * - 3
     - 3
     - T + 10
     - 19 and 27
   * - 4
     - 3
     - T + 51
     - 30 and 38
   * - 5
     - 4
     - T + 62
     - 41 and 57
   * - 6
     - 1
     - T + 12
     - 59 and 61
   * - 7
     - 4
     - T + 7
     - 63 and 79

Results
-------

Both runs are ``signoff run signoff/iqse.toml -D
design=designs/iqse_log_status.json --only design,bench`` at 702a2ff, the
faulty one in a copy of the tree with the one line changed.

.. list-table::
   :header-rows: 1

   * - logger
     - log_interval
     - log_status_reads and log_status_contention
   * - design
     - BENCH PASS, 0 mismatches, 0 failed checks
     - pass
   * - increment condition inverted
     - BENCH FAIL, 162 mismatches with the model, 75 failed checks
     - pass

The faulty logger logged the same updates as the design in run 0. From
window 7, in run 1, every ``LOG_STATUS`` read differs to the end of the case
(first at cycle 517, 2 read for 3), and 89 of the 162 mismatches are the
final reads of the log words. The bench's own coverage item for log reads
after ``LOG_STATUS`` reported their entry fails as well, because fewer
entries were logged.

A model whose count does not return to 0 when logging is turned on stops
the generator at run 1 with one entry logged in place of two (model changed
outside the tree, the case files not written).

Sign-off with the new case
--------------------------

``make signoff`` ran from a fresh clone of 702a2ff with an empty build
(02:08:51 to 04:57:48 UTC, 8 threads). The RTL and the flow are those of
release 1.5, and the sign-off figures of both levels came out equal to the
release run's, so ``record`` passed against the rows of 8b8d444. The later
commits of this change reorder the generator's assertions and touch
documents only, and the case files they write are byte-identical.

.. code-block:: text

    SIGNOFF PASS iqse_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iqse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  bench        6 of 6 items passed, 29 s      (iqse_log_status)
    PASS  gatesim      6 of 6 items passed, 45 s      (iqse_log_status)
    signoff: every level and check passed

In gatesim, log_interval compared 11,387 masked groups with 0 mismatches
and passed on the top's synthesized and final netlists. ``make handoff``
was not run, since no layout input changed.

Not checked
-----------

Intervals above 4 are not exercised, and no run changes the interval while
logging is on.
