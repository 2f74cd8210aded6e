m01: mutant checks
==================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and runs the bench on each, on the RTL as Yosys
elaborates it.

First run (RTL of commit d697d27)
---------------------------------

The check could not start::

    with no mutant on, run test=context of wseg_tb does not pass on the RTL as Yosys reads it:
    ... to/msn-mo 0000000000000000 ... expected ... to/msn-mo 00000000fffffff0

The intake merged a ring write into the 128-bit context word with a
part-select write whose base was a variable. Yosys wrote that as a select
starting below bit 0, and Verilator read it as zeros, so ring writes to
context words 1 to 3 wrote 0 in that build only. One mux per word (commit
90308bc) gave the same behaviour in both builds, and the check ran.

Scores
------

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - commit 90308bc
     - 24 of 30
     - 16 of 20
   * - commit 71ff50c (completion queue filled)
     - 25 of 30
     - 16 of 20

Mutant 11 (completion queue entries 4 to 7 written wrongly) survived because
no run held ``cpl_ready`` low long enough for more than four completions to
wait. A phase of the ``errors`` run now holds it low while 20 or more
messages and refusals finish, and catches it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutants
     - Why no test at the ports catches them
   * - 3, 99, 106
     - They act only in the intake's hold when no WQE or read-request slot is
       free. The two 32-message port queues and the lanes keep fewer than
       about 100 messages in flight, below the 256 and 128 slots.
   * - 27, 105
     - They change only which lane wins a WQE or scatter-list bank read, so
       only the order between QPs, which the specification leaves free.
   * - 6
     - It writes WQE bank 6 in the word being read, after the read. Each WQE
       word is read once and rewritten before it is read again.
   * - 14, 95
     - A lane clock gate held open, which costs power only.
   * - 22
     - An arbiter clock-gate term inverted, which leaves only the
       round-robin pointer uncleared during reset.

Each of 3, 6, 14, 22, 27 and 105 was also built as a copy of the RTL and
run through all twelve runs, which passed with unchanged throughput and
latency. The score stays one short of its bar, and ``signoff/pending`` lists
it. Reaching the bar needs a decision on the unreachable free-slot hold,
not a test.
