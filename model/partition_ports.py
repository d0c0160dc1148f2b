"""Cycle-by-cycle values at the ports of one partition, taken from the top-level model."""

from collections import namedtuple

import iqse_model as model
from iqse_model import GRADIENT_TO_TAP, WINDOW

# Top registers behind the partition's inputs, as edge offsets from T_W
TAP_BROADCAST_FIRST = 44
TAP_BROADCAST_LAST = 59
GRADIENT_SEND_FIRST = 18

PortCycle = namedtuple("PortCycle", [
    # inputs in the cycle; tap_data is None where adapt_tap_valid is low
    "rst_n", "valid", "overhead", "in_x", "in_y", "sincos_x", "sincos_y",
    "window", "restart", "tap_valid", "tap_data", "adapt_edge",
    # outputs in the cycle; None where the interface leaves them open
    "soft_x", "soft_y", "dec_x", "dec_y", "perr_x", "perr_y",
    "grad_valid", "grad_update", "grad_data",
])


def sincos_bits(pair):
    sine, cosine = pair
    return ((sine & 0x1FF) << 9) | (cosine & 0x1FF)


def broadcast_words(taps):
    """The eight adapt_tap_data words of one broadcast, X first, in gradient order."""
    words = []
    for polarization in range(2):
        ordered = [taps[polarization][tap] & 0x3FF for tap in GRADIENT_TO_TAP]
        for pair in range(4):
            words.append(ordered[2 * pair] | (ordered[2 * pair + 1] << 10))
    return words


def phase_error(soft_bus, partition):
    """Two-symbol detector sum of one partition from its soft outputs, as 10 bits."""
    total = 0
    for symbol in (2 * partition, 2 * partition + 1):
        value_i = model.signed(soft_bus >> (16 * symbol), 8)
        value_q = model.signed(soft_bus >> (16 * symbol + 8), 8)
        decision_i, _, error_i = model.slice_component(value_i)
        decision_q, _, error_q = model.slice_component(value_q)
        total += model.phase_detect(error_i, error_q, decision_i, decision_q)
    return total & 0x3FF


def trace(stimulus, partition=0, grad_engines=2):
    """Return (model, [PortCycle]) for top-level stimulus lines (rst_n, valid, overhead, rx_x, rx_y).

    Cycles before the first reset has reached the partition's registers get
    None outputs. The adaptation outputs are None in the clk_adapt cycles that
    a reset copy forces ahead of the partition's own reset, where the top runs
    the divider at the clk rate.
    """
    iqse = model.Iqse(grad_engines)
    pins = [line[0] for line in stimulus]
    assert pins[0] == 0, "the stimulus starts in reset"

    def pin(cycle):
        return pins[cycle] if cycle >= 0 else 0

    sends = {}
    restarts = set()
    reset_edge = None
    forced_edge = False
    trace_length = 0
    event_count = 0
    cycles = []
    for cycle, line in enumerate(stimulus):
        rst_n, valid, overhead, rx_x, rx_y = line

        # Edge `cycle` resets the partition's registers when stage 3 was high
        # in the cycle before. The pins before the case count as low, but the
        # outputs are known only from edge 4, as at the top.
        if pin(cycle - 4) == 0 and cycle >= 4:
            reset_edge = cycle
            forced_edge = False
        elif reset_edge is not None and pin(cycle - 2) + pin(cycle - 3) + pin(cycle - 4) < 3:
            forced_edge = True
        steady = reset_edge is not None and reset_edge < cycle and not forced_edge

        # adapt_window resets to 1, and the window count runs on clk through the forced edges
        if pin(cycle - 4) == 0:
            window, restart = 1, 0
        else:
            window = int((cycle - iqse.c0) % WINDOW == 0)
            restart = int(cycle in restarts)
        c0 = iqse.c0 if steady else None
        offset = (cycle - c0) % WINDOW if c0 is not None else None
        tap_valid = 0
        tap_data = None
        if c0 is not None and TAP_BROADCAST_FIRST <= offset <= TAP_BROADCAST_LAST:
            tap_valid = 1
            tap_data = broadcast_words(iqse.shadow_taps)[(offset - TAP_BROADCAST_FIRST) // 2]

        record = iqse.out_record
        known = reset_edge is not None
        soft_x = soft_y = dec_x = dec_y = None
        perr_x = perr_y = None
        if known:
            perr_x = perr_y = 0
            if record is not None:
                shift = 32 * partition
                soft_x = (record.soft[0] >> shift) & 0xFFFFFFFF
                soft_y = (record.soft[1] >> shift) & 0xFFFFFFFF
                dec_x = (record.dec[0] >> (8 * partition)) & 0xFF
                dec_y = (record.dec[1] >> (8 * partition)) & 0xFF
                if record.valid and not record.overhead:
                    perr_x = phase_error(record.soft[0], partition)
                    perr_y = phase_error(record.soft[1], partition)

        grad_valid = grad_update = grad_data = None
        if known and not forced_edge:
            grad_valid, grad_update = 0, 0
            send = sends.get(cycle)
            if send is not None and send[0] > reset_edge:
                grad_valid, grad_update, grad_data = 1, send[1], send[2]

        cycles.append(PortCycle(
            pin(cycle - 2), valid, overhead,
            (rx_x >> (24 * partition)) & ((1 << 48) - 1), (rx_y >> (24 * partition)) & ((1 << 48) - 1),
            sincos_bits(iqse.sincos[0]), sincos_bits(iqse.sincos[1]),
            window, restart, tap_valid, tap_data, int(iqse.clk_adapt_edge()),
            soft_x, soft_y, dec_x, dec_y, perr_x, perr_y,
            grad_valid, grad_update, grad_data))

        iqse.step(rst_n, valid, overhead, rx_x, rx_y)

        # walks of this edge, sent from T_{W+2} + 18
        for walked, part, filled, words in iqse.gradient_trace[trace_length:]:
            if part != partition:
                continue
            first = iqse.window_start(walked + 2) + GRADIENT_SEND_FIRST
            for index, word in enumerate(words):
                for half in range(2):
                    sends[first + 2 * index + half] = (cycle + 1, int(filled), word)
        trace_length = len(iqse.gradient_trace)
        for event in iqse.events[event_count:]:
            if event[0] == "restart":
                restarts.add(event[1])
        event_count = len(iqse.events)
    return iqse, cycles
