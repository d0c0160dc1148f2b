Surviving mutants
=================

The sign-off's mutation check passes at both levels, but four mutants of its
fixed draw survive the benches (clean run at e083ed5, ``mutants/mutants.csv``
of each level). They were not listed before this record. No test was added
for them: the reasoning below finds no legal stimulus under which they
change an output at the ports. The reasoning was done by reading the RTL,
with two cycle counts measured in simulation (below); no tool proved any of
them equivalent, and signoff counts them as survivors.

Release 1.1 adds four clock gates to the top's RTL, which shifts the top's
draw by one: the same write address mutant is top 28 there (function check
of 959685e and the release 1.1 record run), and the partition's draw is
unchanged. The scores are those of release 1.0 at both levels.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - why no port shows it
   * - partition 13
     - ``u_adapt.u_walker.walk_step[3]`` inverted at the read address of
       the X window SRAM
     - see "Window addresses" below
   * - top 27
     - ``u_part1.u_adapt.u_writer.write_index[3]`` inverted at the write
       address of the X window SRAM
     - see "Window addresses" below
   * - partition 2
     - reset value of ``u_flags.window_start`` 1 in place of 0
     - see "Reset values" below
   * - partition 103
     - ``u_flags.word_overhead_stage`` without its reset
     - see "Reset values" below

Window addresses
----------------

The writer fills all 64 rows of one half of the window SRAM in every window,
and the walker reads the other, completed half. Its read address is
``{walk_half, walk_step, 0}``, and with one gradient engine the X word is used
in the steps whose bit 0 is 0 (``data_phase[0]``), with ``data_phase[1]``
(step bit 1) choosing the engine's input. So the X words summed are those of
the rows whose address bit 1 is 0, each with its bit 2. Inverting write
address bit 3 (top 27), or read address bit 4 (partition 13), maps these rows
onto each other within the half and keeps bits 1 and 2. The engine therefore
sums the same products in another order. The gradient sums are plain
additions without saturation, so the result and every output are unchanged.

Reset values
------------

Partition 2 changes ``window_start`` only while the partition is in reset
and in the first cycle after it. In that cycle the window writer, no longer
in reset, loads its index with 58 one cycle early. The index is reloaded
when window 0's start arrives, and it changes anything else only if it wraps
first, six cycles later. Window 0's start reaches the partition one cycle
after the mutant's early one, so nothing else changes. That cycle count
was measured in simulation with a probe module beside the top's bench
(Verilator, one-off, not committed), in every reset of the bench's
reset_first_even, reset_first_odd, reset_mid and restart runs:
``window_start`` is 0 at the first edge after the partition's reset and 1
at the next edge. The probe ran on the design, not on the mutant.

Partition 103 leaves ``word_overhead_stage`` unreset. The same probe found
the partition's reset held for 11 edges at power-up and for 6 edges, the
specification's minimum, in every later reset of those runs. During a reset
of at least 6 cycles its input is 0 from the second cycle on, so after reset only
the oldest stage can still hold the overhead flag of the cycle before the
reset, and it leaves the stage in the first cycle after reset. Every output
of that cycle belongs to an input cycle that was dropped by the reset, so
``fec_valid`` is low there and the bench masks the symbols, and the gradient
engines are idle until the first window.
