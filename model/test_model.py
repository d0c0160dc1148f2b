"""Quick self-tests of the reference model."""

import random

import iqse_model as model


def test_identity_rotation():
    for x_i in range(-32, 32):
        for x_q in range(-32, 32):
            assert model.rotate(x_i, x_q, 0, 128) == (x_i, x_q)


def test_quarter_turn():
    sine, cosine = model.sincos_of_phase(64 << 16)
    assert (sine, cosine) == (128, 0)
    for x_i, x_q in ((24, 8), (-8, 24), (-32, 31), (31, -32)):
        assert model.rotate(x_i, x_q, sine, cosine) == (x_q, -x_i)


def test_identity_filter():
    generator = random.Random(1)
    for _ in range(2000):
        slots = [(generator.randint(-64, 63), generator.randint(-64, 63)) for _ in range(3)]
        assert model.filter_symbol(model.IDENTITY_TAPS, *slots) == slots[1]


def test_filter_neighbours():
    previous, centre, following = (1, 2), (3, 4), (5, 6)
    taps = [0] * 8
    taps[model.H_II_NEXT] = 256
    taps[model.H_QQ_PREVIOUS] = 256
    assert model.filter_symbol(taps, previous, centre, following) == (5, 2)
    taps = [0] * 8
    taps[model.H_IQ] = 256
    taps[model.H_QI] = -256
    assert model.filter_symbol(taps, previous, centre, following) == (4, -3)


def test_filter_saturation():
    taps = [0] * 8
    taps[model.H_II_CENTRE] = 511
    taps[model.H_QQ_CENTRE] = 511
    assert model.filter_symbol(taps, (0, 0), (40, -40), (0, 0)) == (80, -80)
    assert model.filter_symbol(taps, (0, 0), (63, -64), (0, 0)) == (126, -128)
    taps[model.H_II_NEXT] = 511
    assert model.filter_symbol(taps, (0, 0), (63, 0), (63, 0)) == (127, 0)


def test_slicer_table():
    expected = {-128: (-24, 0b00, -32), -41: (-24, 0b00, -17), -17: (-24, 0b00, 7),
                -16: (-8, 0b01, -8), -1: (-8, 0b01, 7), 0: (8, 0b11, -8),
                15: (8, 0b11, 7), 16: (24, 0b10, -8), 24: (24, 0b10, 0),
                55: (24, 0b10, 31), 127: (24, 0b10, 31)}
    for value, result in expected.items():
        assert model.slice_component(value) == result


def test_table_values():
    expected = {0: (0, 128), 1: (3, 128), 8: (25, 126), 16: (49, 118), 32: (91, 91),
                64: (128, 0), 96: (91, -91), 128: (0, -128), 192: (-128, 0), 224: (-91, 91),
                255: (-3, 128)}
    for index, (sine, cosine) in expected.items():
        assert (model.SINE_TABLE[index], model.COSINE_TABLE[index]) == (sine, cosine)


def test_engine_counts():
    # symbol a has error 1 and b error 2, so the sums show which symbol each read took
    word = model.Word(1, 1, 1, 1, 1, 1, 2, 2, 3, 3, 3, 3, 1, 0)
    skipped = word._replace(overhead=1)
    words_x = [word] * 62 + [skipped, skipped]
    expected = {1: (24, 16, 24, 80), 2: (46, 32, 48, 160), 3: (78, 32, 64, 160), 4: (93, 32, 96, 160)}
    for engines, (centre_x, outer_y, centre_y, energy_y) in expected.items():
        sums_x, sums_y = model.walk(words_x, [word] * 64, engines)
        assert sums_x[1] == sums_x[4] == sums_x[6] == sums_x[7] == centre_x
        assert sums_y[0] == sums_y[3] == outer_y and sums_y[2] == sums_y[5] == 2 * outer_y
        assert sums_y[1] == centre_y and sums_y[8] == sums_y[9] == energy_y


def test_packet_read_of_id():
    quiet = model.pack_slots([(8, -8)] * 10)
    stimulus = [(0, 1, 0, quiet, quiet)] * 6 + [(1, 1, 0, quiet, quiet)] * 3
    c0 = len(stimulus)
    rx_x, rx_y = model.insert_packet(quiet, quiet, model.make_packet(model.OPCODE_READ, model.ADDR_ID, 0, 5))
    stimulus.append((1, 1, 1, rx_x, rx_y))
    stimulus += [(1, 1, 0, quiet, quiet)] * 12
    _, outputs = model.run(stimulus)

    answer = outputs[c0 + 8]
    assert answer.valid and answer.overhead
    fields = model.split_answer(model.answer_bits(answer.x_soft, answer.y_soft))
    assert fields == {"status": model.STATUS_READ, "tag": 5, "address": model.ADDR_ID,
                      "zero": 0, "data": 0x49515345}
    assert (answer.x_dec >> 12) & 0xFF == 0 and (answer.y_dec >> 12) & 0xFF == 0
    assert [out.valid for out in outputs[c0 + 7:c0 + 10]] == [0, 1, 1]


# Frequency hold

def hold_stimulus(events, length, seed=31):
    """Traffic with a 1 MHz carrier offset and overhead packets at the cycles of `events`."""
    from stimulus import Link, Polarization
    link = Link(seed, Polarization(frequency=1e6, noise=1.0), Polarization(frequency=1e6, noise=1.0))
    frames = link.frames(length)
    stimulus = []
    for cycle, frame in enumerate(frames):
        rx_x, rx_y = model.pack_slots(frame[0]), model.pack_slots(frame[1])
        overhead = int(cycle in events)
        if overhead:
            rx_x, rx_y = model.insert_packet(rx_x, rx_y, events[cycle])
        stimulus.append((int(cycle >= 6), 1, overhead, rx_x, rx_y))
    return stimulus


def stepped(stimulus):
    iqse = model.Iqse()
    frequencies, phases, outputs = [tuple(iqse.freq)], [tuple(iqse.phase)], []
    for line in stimulus:
        outputs.append(iqse.step(*line))
        frequencies.append(tuple(iqse.freq))
        phases.append(tuple(iqse.phase))
    return iqse, frequencies, phases, outputs


def read_data(outputs, cycle):
    return model.split_answer(model.answer_bits(outputs[cycle + 8].x_soft, outputs[cycle + 8].y_soft))["data"]


def test_freq_hold_edges():
    set_cycle, clear_cycle = 300, 400
    write = model.OPCODE_WRITE
    read = model.OPCODE_READ
    events = {set_cycle: model.make_packet(write, model.ADDR_CONTROL, 9),
              set_cycle + 1: model.make_packet(read, model.ADDR_FREQ_X),
              set_cycle + 2: model.make_packet(read, model.ADDR_CONTROL),
              set_cycle + 3: model.make_packet(read, model.ADDR_LOOP_GAIN),
              clear_cycle: model.make_packet(write, model.ADDR_CONTROL, 1),
              clear_cycle + 1: model.make_packet(read, model.ADDR_FREQ_X),
              clear_cycle + 2: model.make_packet(read, model.ADDR_FREQ_X)}
    _, frequencies, phases, outputs = stepped(hold_stimulus(events, 460))

    # frequencies[e] is the register as held in cycle e
    held = frequencies[set_cycle + 2]
    assert held != frequencies[set_cycle + 1] and all(held)
    assert all(value == held for value in frequencies[set_cycle + 2:clear_cycle + 3])
    assert len(set(phases[set_cycle + 2:clear_cycle + 3])) > 50
    assert frequencies[clear_cycle + 3] != held
    assert read_data(outputs, set_cycle + 1) == held[0]
    assert read_data(outputs, set_cycle + 2) == 9
    assert read_data(outputs, set_cycle + 3) == 0x18
    assert read_data(outputs, clear_cycle + 1) == held[0]
    assert read_data(outputs, clear_cycle + 2) == frequencies[clear_cycle + 3][0]


def test_freq_hold_restart_and_reset():
    write = model.OPCODE_WRITE
    together = 300
    events = {together: model.make_packet(write, model.ADDR_CONTROL, 1 | 4 | 8)}
    stimulus = hold_stimulus(events, 520)
    # c0 is cycle 9, so the request is taken at the start of window 5
    restart = 9 + 5 * model.WINDOW
    iqse, frequencies, _, _ = stepped(stimulus[:480])
    assert frequencies[restart - 1] == frequencies[together + 2] and all(frequencies[restart - 1])
    assert all(value == (0, 0) for value in frequencies[restart:])
    assert ("restart", restart, 5) in iqse.events
    assert iqse.freq_hold == 1 and iqse.restart_pending == 0

    for line in [(0,) + stimulus[480][1:]] * 6:
        iqse.step(*line)
    assert iqse.freq_hold == 0 and iqse.freq == [0, 0]
    assert iqse.register_value(model.ADDR_CONTROL)[1] == 1


# Log status pointer

def log_stimulus(events, length, seed=41):
    """Traffic with no carrier offset and overhead packets at the cycles of `events`."""
    from stimulus import Link, Polarization
    link = Link(seed, Polarization(noise=1.0), Polarization(noise=1.0))
    stimulus = []
    for cycle, frame in enumerate(link.frames(length)):
        rx_x, rx_y = model.pack_slots(frame[0]), model.pack_slots(frame[1])
        overhead = int(cycle in events)
        if overhead:
            rx_x, rx_y = model.insert_packet(rx_x, rx_y, events[cycle])
        stimulus.append((int(cycle >= 6), 1, overhead, rx_x, rx_y))
    return stimulus


def logging_events():
    # c0 is cycle 9; entry 0 is logged in window 2 and entry 1 in window 3
    c0 = 9
    events = {c0: model.make_packet(model.OPCODE_WRITE, model.ADDR_ADAPT_GAIN, 2),
              c0 + 1: model.make_packet(model.OPCODE_WRITE, model.ADDR_CONTROL, 3)}
    return events, c0 + 3 * model.WINDOW


def read_answer(outputs, cycle):
    out = outputs[cycle + 8]
    assert out.valid and out.overhead and out.answer.known, cycle
    return model.split_answer(model.answer_bits(out.x_soft, out.y_soft))["data"]


def test_log_status_moves_with_last_word():
    events, window = logging_events()
    for cycle in range(window + 38, window + 51):
        events[cycle] = model.make_packet(model.OPCODE_READ, model.ADDR_LOG_STATUS)
    iqse, outputs = model.run(log_stimulus(events, window + 80))

    # free ports: words 2 at T + 46 and 3 at T + 47 on both logs
    writes = [event for event in iqse.events if event[0] == "log_write" and event[1] > window]
    assert writes == [("log_write", window + 46, 0, 2), ("log_write", window + 46, 1, 2),
                      ("log_write", window + 47, 0, 3), ("log_write", window + 47, 1, 3)]
    assert ("log_entry", window + 44, 1) in iqse.events
    assert ("log_advance", window + 47, 2) in iqse.events
    # a read in cycle n returns the pointer held in cycle n + 1
    values = [read_answer(outputs, cycle) for cycle in range(window + 38, window + 51)]
    assert values == [1] * 8 + [2] * 5


def test_log_status_waits_for_held_back_word():
    events, window = logging_events()
    read = model.OPCODE_READ
    entry = 1
    for offset in range(40, 44):
        events[window + offset] = model.make_packet(read, model.ADDR_LOG + 4 * entry + offset % 4)
    status_reads = (44, 57, 59)
    for offset in status_reads:
        events[window + offset] = model.make_packet(read, model.ADDR_LOG_STATUS)
    second_word = model.ADDR_LOG + 4 * entry + 2
    for offset in range(45, 57):
        events[window + offset] = model.make_packet(read, second_word + offset % 2)
    events[window + 58] = model.make_packet(read, second_word)
    events[window + 60] = model.make_packet(read, second_word + 1)
    iqse, outputs = model.run(log_stimulus(events, window + 90))

    # T + 46 is free on the tap log, then the reads hold word 3 back until T + 59
    tap_writes = [event[1] for event in iqse.events
                  if event[0] == "log_write" and event[2] == 0 and event[1] > window]
    assert tap_writes == [window + 46, window + 59]
    waits = [event for event in iqse.events if event[0] == "log_wait" and event[2] == 0]
    assert len(waits) == 12 and all(event[3] == 3 for event in waits)
    assert ("log_advance", window + 59, 2) in iqse.events
    assert [read_answer(outputs, window + offset) for offset in status_reads] == [1, 1, 2]

    # reads after the pointer reports the entry return its new word
    new_word = iqse.tap_log[3]
    assert read_answer(outputs, window + 58) == new_word & 0xFFFFFFFF
    assert read_answer(outputs, window + 60) == new_word >> 32
    # the held-back reads return the word from before: never written, so unknown
    assert not any(outputs[window + offset + 8].answer.known for offset in range(45, 57))


def test_log_status_with_drop():
    # tap log reads from T + 44 let entry 1's word 2 through at T' + 32 alone and its
    # word 3 at T' + 44, the next entry's due edge, which is not before it: entry 2 is dropped
    events, window = logging_events()
    read = model.OPCODE_READ
    following = window + model.WINDOW
    for cycle in range(window + 44, following + 42):
        events[cycle] = model.make_packet(read, model.ADDR_LOG + cycle % 8)
    status_reads = [following + 30] + list(range(following + 42, following + 47))
    for cycle in status_reads:
        events[cycle] = model.make_packet(read, model.ADDR_LOG_STATUS)
    iqse, outputs = model.run(log_stimulus(events, following + model.WINDOW + 60))

    tap_writes = [event[1] for event in iqse.events
                  if event[0] == "log_write" and event[2] == 0 and event[1] > window]
    assert tap_writes[:2] == [following + 32, following + 44]
    assert ("log_drop", following + 44) in iqse.events
    assert ("log_advance", following + 44, 2) in iqse.events
    # overflow is bit 8; the dropped entry does not move the pointer, the next one takes 2
    values = [read_answer(outputs, cycle) for cycle in status_reads]
    assert values == [1, 1, 0x102, 0x102, 0x102, 0x102]
    assert ("log_entry", following + model.WINDOW + 44, 2) in iqse.events
    assert ("log_advance", following + model.WINDOW + 47, 3) in iqse.events
