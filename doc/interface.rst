Haslemere-IQSE interface
========================

This page gives what is seen at the ports of ``iqse`` and ``iqse_partition``
and in the registers that configuration packets reach. The arithmetic behind
the outputs is in the specification. Cycle numbers count ``clk`` cycles, and
"cycle n" is the cycle in which a value is on the input pins. Edge n is the
rising edge of ``clk`` that starts cycle n, so a register loaded at edge n+1
holds what the pins showed in cycle n.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - symbol clock, 875 MHz (1142.8 ps)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``, registered at the north centre
   * - ``rx_valid``
     - in
     - 1
     - the cycle carries symbols
   * - ``rx_overhead``
     - in
     - 1
     - the cycle is a frame-overhead cycle (read only when ``rx_valid`` is 1)
   * - ``rx_x``
     - in
     - 120
     - polarization X, slots 0 to 9, slot j on bits ``[12j+11:12j]`` as ``{Q[5:0], I[5:0]}``
   * - ``rx_y``
     - in
     - 120
     - polarization Y, same layout
   * - ``fec_valid``
     - out
     - 1
     - ``rx_valid`` of input cycle k-8, forced low by reset (see below)
   * - ``fec_overhead``
     - out
     - 1
     - ``rx_overhead`` of input cycle k-8, low whenever ``fec_valid`` is low
   * - ``fec_x_soft``
     - out
     - 128
     - corrected soft symbols 0 to 7 of X, symbol j on ``[16j+15:16j]`` as ``{Q[7:0], I[7:0]}``
   * - ``fec_y_soft``
     - out
     - 128
     - same for Y
   * - ``fec_x_dec``
     - out
     - 32
     - decisions of X, symbol j on ``[4j+3:4j]`` as ``{dQ[1:0], dI[1:0]}``
   * - ``fec_y_dec``
     - out
     - 32
     - same for Y
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also opens every clock gate
   * - ``scan_in``
     - in
     - 36
     - chain inputs: bits ``[8p+7:8p]`` feed ``u_part<p>``, bits ``[35:32]`` the top's own chains
   * - ``scan_out``
     - out
     - 36
     - chain outputs, same numbering; low in the RTL, since chains are stitched after synthesis

Slot 0 is the west guard, slots 1 to 8 are the block's symbols 0 to 7, and
slot 9 is the east guard. All symbol fields are two's complement.

Data path at the ports
~~~~~~~~~~~~~~~~~~~~~~

Every input cycle is processed, and its result leaves exactly 8 cycles later:
the symbols on ``rx_x`` and ``rx_y`` in cycle n appear on ``fec_*`` in cycle
n+8. There is no back-pressure and no stall. Outputs of cycles with
``fec_valid`` low carry no meaning and must not be compared.

In an output overhead cycle (``fec_valid`` and ``fec_overhead`` both high)
soft symbols 3 and 4 of both polarizations carry the answer word described
below, and decisions 3 and 4 of both polarizations are zero. The other six
symbols of each polarization are processed as in a data cycle and carry no
meaning for the decoder.

Reset at the ports
~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled at every edge and acts three cycles late. Input cycle c
is dropped when ``rst_n`` was low in cycle c-3, and accepted otherwise. A
dropped cycle gives ``fec_valid`` low in cycle c+8, and its packet, if any,
is ignored. Entering reset also empties the pipeline, so that

``fec_valid(k) = rx_valid(k-8)`` when ``rst_n`` was high in every cycle from
k-11 to k-4, and 0 otherwise.

The first accepted cycle after reset is c0, the third cycle after the first
one with ``rst_n`` high. It is also the first cycle of window 0, and a packet
in it is answered in cycle c0+8. The minimum reset is 6 cycles of ``rst_n``
low, derived in the specification.

Configuration packets
---------------------

A packet arrives in an accepted input overhead cycle (``rx_valid`` and
``rx_overhead`` high) in symbols 3 and 4 of both polarizations, which are
slots 4 and 5. The 48 packet bits are

``packet = {rx_y[71:60], rx_y[59:48], rx_x[71:60], rx_x[59:48]}``

so bits ``[11:0]`` are X symbol 3, ``[23:12]`` X symbol 4, ``[35:24]`` Y
symbol 3 and ``[47:36]`` Y symbol 4. An overhead cycle with opcode 0 is no
request.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - ``[47:46]``
     - opcode
     - 0 none, 1 write, 2 read, 3 reserved
   * - ``[45:43]``
     - tag
     - returned in the answer
   * - ``[42:32]``
     - address
     - 32-bit word address, map below
   * - ``[31:0]``
     - write data
     - ignored by reads

Answers
~~~~~~~

A packet in input cycle n is answered in output cycle n+8, the output
overhead cycle that carries cycle n itself. The 64-bit answer is

``answer = {fec_y_soft[79:64], fec_y_soft[63:48], fec_x_soft[79:64], fec_x_soft[63:48]}``

that is X soft symbol 3 on ``[15:0]``, X symbol 4 on ``[31:16]``, Y symbol 3
on ``[47:32]`` and Y symbol 4 on ``[63:48]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - ``[63:62]``
     - status
     - 0 no request, 1 write done, 2 read data, 3 error
   * - ``[61:59]``
     - tag
     - the request's tag (0 for no request)
   * - ``[58:48]``
     - address
     - the request's address (0 for no request)
   * - ``[47:32]``
     - zero
     -
   * - ``[31:0]``
     - data
     - read data; 0 for writes, errors and no request

A write to a read-only or unmapped address, a read of an unmapped address,
and opcode 3 all give status 3 and change nothing. Every output overhead
cycle carries an answer, with status 0 where its input cycle held no request.

Order of packets
~~~~~~~~~~~~~~~~

Packets take effect in the order of their input cycles. A write in cycle n
takes effect before any packet of cycle n+1 or later is handled, so
back-to-back packets behave as if handled one at a time. A read in cycle n
returns the register as it was after every write of cycles before n. For
registers that hardware changes, the value returned is the one held in cycle
n+1.

Frequency hold
~~~~~~~~~~~~~~

From release 1.4, ``CONTROL[3]`` (freq_hold) holds the frequency registers
of both phase loops, for example while the upstream carrier recovery
retunes. A write to ``CONTROL`` sets freq_hold from bit 3 of its data, like
adapt_enable and log_enable, and the bit reads back as written. Restart
(``CONTROL[2]``) does not change it. While freq_hold is 1 the loops take ki
as 0, so ``FREQ_X`` and ``FREQ_Y`` keep their value, while the proportional
path and the phase accumulators go on and the accumulators add the held
frequency. Reset and a taken restart still clear the frequency registers
with freq_hold at 1, and reset clears freq_hold. ``LOOP_GAIN`` reads back
the ki that was written, whatever freq_hold is. With freq_hold at 0 the
block behaves exactly as release 1.3. In release 1.3 the bit reads 0 and
ignores writes.

In the terms of "Order of packets", a write in cycle n that sets freq_hold
takes effect before any packet of cycle n+1. The loops last change the
frequency registers at edge n+2, so a read of ``FREQ_X`` or ``FREQ_Y`` in
cycle n+1 or later returns the value that the register holds in cycle n+2.
A read in cycle n itself returns the value of cycle n+1, which can still
differ from the held one. A write in
cycle n that clears freq_hold lets the loops change the registers again
from edge n+3, so a read in cycle n+1 still returns the held value and a
read in cycle n+2 can return the first new one. A read of ``CONTROL`` in
cycle n returns freq_hold as it was after every write of cycles before n,
like the other bits.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide. Fields not listed read as zero and ignore writes.
Reset values are in brackets.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - ro
     - ``[31:0]`` 0x49515345
   * - 0x001
     - ``CONTROL``
     - rw
     - ``[0]`` adapt_enable [1], ``[1]`` log_enable [0], ``[2]`` restart [0]: writing 1 requests a restart at the next window start, the bit reads 1 until the restart is taken and then clears itself; writing 0 leaves a pending request in place; ``[3]`` freq_hold [0], from release 1.4 (see "Frequency hold")
   * - 0x002
     - ``LOOP_GAIN``
     - rw
     - ``[3:0]`` kp [8], ``[7:4]`` ki [1]
   * - 0x003
     - ``ADAPT_GAIN``
     - rw
     - ``[3:0]`` mu [4]
   * - 0x004
     - ``LOG_CONTROL``
     - rw
     - ``[3:0]`` interval [0]: an entry is logged at every 2^interval-th tap update
   * - 0x005
     - ``LOG_STATUS``
     - ro
     - ``[6:0]`` next entry [0], ``[7]`` wrapped [0], ``[8]`` overflow [0]
   * - 0x006
     - ``UPDATES``
     - ro
     - ``[15:0]`` tap updates applied since reset or restart [0], wraps
   * - 0x010 to 0x017
     - ``TAP_X``
     - ro
     - tap of X, sign-extended from 10 bits, in the order hII[-1], hII[0], hII[1], hIQ, hQQ[-1], hQQ[0], hQQ[1], hQI [identity]
   * - 0x018 to 0x01F
     - ``TAP_Y``
     - ro
     - same for Y
   * - 0x020
     - ``PHASE_X``
     - ro
     - ``[23:0]`` phase accumulator of X [0]
   * - 0x021
     - ``FREQ_X``
     - ro
     - ``[23:0]`` frequency register of X [0]
   * - 0x022
     - ``PHASE_Y``
     - ro
     - ``[23:0]`` phase accumulator of Y [0]
   * - 0x023
     - ``FREQ_Y``
     - ro
     - ``[23:0]`` frequency register of Y [0]
   * - 0x400 to 0x7FF
     - ``LOG``
     - ro
     - address bit 9 selects the tap log (0) or the error log (1), bits ``[8:1]`` the 64-bit word and bit 0 its half (0 for bits ``[31:0]``)

Identity taps are hII[0] = hQQ[0] = 256 and all other taps 0. A tap register
returns the tap that the integrator holds in cycle n+1 (the integrator value
shifted right by 10). The partitions filter with the same value from the
commit point given in the specification.

Log
~~~

Logging runs while log_enable is 1. At every 2^interval-th applied tap update
an entry e (0 to 127, from LOG_STATUS) is written and e then advances,
wrapping after 127 and setting wrapped. One entry is two words in each log
SRAM, at word addresses 2e and 2e+1, with the taps and energies after that
update.

.. list-table::
   :header-rows: 1

   * - SRAM
     - word
     - contents
   * - tap log
     - 2e
     - X: ``[9:0]`` hII[-1], ``[19:10]`` hII[0], ``[29:20]`` hII[1], ``[39:30]`` hQQ[-1], ``[49:40]`` hQQ[0], ``[59:50]`` hQQ[1], ``[63:60]`` UPDATES[3:0] after that update
   * - tap log
     - 2e+1
     - Y, same layout
   * - error log
     - 2e
     - ``[15:0]`` X I error energy, ``[31:16]`` X Q, ``[47:32]`` Y I, ``[63:48]`` Y Q, each the four-partition sum, unsigned, clipped to 65535
   * - error log
     - 2e+1
     - ``[9:0]`` X hIQ, ``[19:10]`` X hQI, ``[29:20]`` Y hIQ, ``[39:30]`` Y hQI, ``[63:40]`` zero

Each log SRAM has one port, clocked on ``clk``. A packet read of an SRAM
takes its port in the cycle it needs it, and a log write that wants the port
in that cycle waits in a one-entry buffer for the next free cycle. A read
therefore returns the word as it was before any write that has not yet been
made, and a read of the word being logged in the same cycle returns the old
word. An entry already in the buffer is still written after log_enable is
cleared. Reset empties the buffer. A word due at the edge where the reset
acts may or may not be written. An entry that is dropped because the
previous one was not yet written (specification, Logger) sets overflow until
reset. A read of a word that was never written since power-up returns
unknown data. Firmware clears log_enable before reading the log for the
skew.

Reading the skew
~~~~~~~~~~~~~~~~

The far-end skew between I and Q of a polarization, in symbols, is estimated
from its direct taps as

``skew = ((hII[-1] - hII[1]) - (hQQ[-1] - hQQ[1])) / (hII[0] + hQQ[0])``

A positive value means that the transmitter's I branch lags its Q branch.
The specification gives the derivation and the accuracy.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - symbol clock
   * - ``clk_adapt``
     - in
     - 1
     - adaptation clock from the top, rising on every other ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - reset, two registers after ``rst_n`` at the top, registered once more inside
   * - ``in_valid``, ``in_overhead``
     - in
     - 1 each
     - ``rx_valid`` and ``rx_overhead``
   * - ``in_x``
     - in
     - 48
     - slots 2p to 2p+3 of ``rx_x``: ``[11:0]`` west neighbour, ``[23:12]`` symbol a = 2p, ``[35:24]`` symbol b = 2p+1, ``[47:36]`` east neighbour
   * - ``in_y``
     - in
     - 48
     - same for Y
   * - ``out_x_soft``
     - out
     - 32
     - soft symbols a (``[15:0]``) and b (``[31:16]``) of X
   * - ``out_y_soft``
     - out
     - 32
     - same for Y
   * - ``out_x_dec``
     - out
     - 8
     - decisions a (``[3:0]``) and b (``[7:4]``) of X
   * - ``out_y_dec``
     - out
     - 8
     - same for Y
   * - ``loop_perr_x``, ``loop_perr_y``
     - out
     - 10 each
     - gated two-symbol phase error of input cycle k-8
   * - ``loop_sincos_x``, ``loop_sincos_y``
     - in
     - 18 each
     - ``{sin[8:0], cos[8:0]}`` from the top
   * - ``adapt_window``
     - in
     - 1
     - high in the first cycle of each window, with that cycle's symbols
   * - ``adapt_restart``
     - in
     - 1
     - high with ``adapt_window`` at a restart
   * - ``adapt_grad_valid``
     - out
     - 1
     - a gradient word is on ``adapt_grad_data``
   * - ``adapt_grad_update``
     - out
     - 1
     - the words come from a filled half (0: no update)
   * - ``adapt_grad_data``
     - out
     - 38
     - two 19-bit sums, first on ``[18:0]``
   * - ``adapt_tap_valid``
     - in
     - 1
     - a tap word is on ``adapt_tap_data``
   * - ``adapt_tap_data``
     - in
     - 20
     - two 10-bit taps, first on ``[9:0]``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chain ends; ``scan_out`` is low in the RTL

Every ``loop_``, ``adapt_`` and ``out_`` output comes straight from a
register, and every input is registered at the partition's pins. The cycle
schedule of the ``loop_`` and ``adapt_`` ports is in the specification.
