import random
import zlib
from itertools import product

import pytest

import make_cases
import warbler_model as model
from warbler_model import Beat, Command, CommandParser, HeadChannel


def slow_multiply(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return result


def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def random_codeword(rng):
    return model.encode([rng.getrandbits(8) for _ in range(model.DATA_TRACKS)])


def block_bytes(seed):
    return bytes(random.Random(seed).getrandbits(8) for _ in range(model.BLOCK_BYTES))


def packet(slice_id, track=0, block=0, corrected=0, flagged=False, data=None, reserved=0):
    return model.parse_packet(model.build_packet(slice_id, track, block, corrected, flagged,
                                                 data if data is not None else block_bytes(slice_id), reserved))


# FIELD

def test_field_tables():
    assert model.EXP[0] == 1
    assert model.EXP[1] == 0x02
    assert model.EXP[8] == 0x1D
    assert sorted(model.EXP[:255]) == list(range(1, 256))
    rng = random.Random(1)
    for _ in range(2000):
        a = rng.randrange(256)
        b = rng.randrange(256)
        assert model.gf_mul(a, b) == slow_multiply(a, b)
    for a in range(1, 256):
        assert model.gf_mul(a, model.gf_inv(a)) == 1


# CODE

def test_encoder_gives_zero_syndromes():
    rng = random.Random(2)
    for _ in range(200):
        codeword = random_codeword(rng)
        assert model.syndromes(codeword) == [0] * 6


def test_generator_roots():
    for j in range(6):
        value = 0
        for coefficient in model.GENERATOR:
            value = model.gf_mul(value, model.EXP[j]) ^ coefficient
        assert value == 0


def test_locators_follow_track_order():
    assert model.LOCATORS[31] == 1
    assert model.LOCATORS[26] == model.EXP[5]
    assert model.LOCATORS[0] == model.EXP[31]


@pytest.mark.parametrize("count", range(0, 7))
def test_erasure_decoding_restores_data(count):
    rng = random.Random(10 + count)
    for _ in range(150):
        codeword = random_codeword(rng)
        erased = sorted(rng.sample(range(model.TRACKS), count))
        stored = list(codeword)
        for track in erased:
            stored[track] = rng.getrandbits(8)
        corrected, fail = model.decode_column(stored, erased)
        assert not fail
        assert corrected[:model.DATA_TRACKS] == codeword[:model.DATA_TRACKS]


def test_parity_only_erasures_leave_data():
    rng = random.Random(3)
    codeword = random_codeword(rng)
    stored = list(codeword)
    for track in (26, 29, 31):
        stored[track] ^= 0x5A
    corrected, _ = model.decode_column(stored, [26, 29, 31])
    assert corrected[:model.DATA_TRACKS] == codeword[:model.DATA_TRACKS]


def test_fill_uses_the_first_e_syndromes():
    # On a column that is not a codeword the filled bytes are those that zero S_0 to S_(e-1), and they do not
    # depend on the stored bytes of the erased tracks.
    rng = random.Random(4)
    for count in (1, 2):
        for _ in range(4):
            column = [rng.getrandbits(8) for _ in range(model.TRACKS)]
            erased = sorted(rng.sample(range(model.DATA_TRACKS), count))
            corrected, _ = model.decode_column(column, erased)
            other = list(column)
            for track in erased:
                other[track] = rng.getrandbits(8)
            assert model.decode_column(other, erased)[0] == corrected
            solutions = []
            for values in product(range(256), repeat=count):
                trial = list(column)
                for track, value in zip(erased, values):
                    trial[track] = value
                if model.syndromes(trial, count) == [0] * count:
                    solutions.append(trial)
            assert solutions == [corrected]


def test_more_than_six_erasures_fail():
    rng = random.Random(5)
    codeword = random_codeword(rng)
    corrected, fail = model.decode_column(codeword, list(range(7)))
    assert fail
    assert corrected == codeword


def test_solver_inverse():
    rng = random.Random(6)
    for count in range(1, 7):
        erased = sorted(rng.sample(range(model.TRACKS), count))
        matrix = model.erasure_matrix(erased)
        inverse = model.invert(matrix)
        for r in range(count):
            for c in range(count):
                total = 0
                for k in range(count):
                    total ^= model.gf_mul(matrix[r][k], inverse[k][c])
                assert total == (1 if r == c else 0)


def test_passes():
    assert model.passes([0, 1, 2], 3) == 1
    assert model.passes([0, 1, 2, 3], 3) == 2
    assert model.passes([0, 1, 2, 26, 27, 28], 3) == 1
    assert model.passes([0, 1, 2, 3, 4, 5], 6) == 1
    assert model.passes(range(8), 3) == 1


# CRC AND PACKETS

def test_crc_known_values():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert bitwise_crc(b"123456789") == 0xCBF43926
    assert model.packet_crc(0, bytes(64)) == bitwise_crc(bytes(68))
    header = model.header_word(5, 3, 6, 12, True, 0x1234)
    data = block_bytes(7)
    assert model.packet_crc(header, data) == bitwise_crc(header.to_bytes(4, "little") + data)


def test_packet_layout():
    data = bytes(range(64))
    beats = model.build_packet(9, 5, 3, 40, True, data, reserved=0x7FFF)
    assert len(beats) == 18
    assert [beat.last for beat in beats] == [False] * 17 + [True]
    assert beats[0].word == 9 | 5 << 4 | 3 << 7 | 40 << 10 | 1 << 16 | 0x7FFF << 17
    assert beats[1].word == 0x03020100
    assert beats[16].word == 0x3F3E3D3C
    copy, reason = model.parse_packet(beats)
    assert reason is None
    assert (copy.slice_id, copy.track, copy.block, copy.corrected, copy.flagged) == (9, 5, 3, 40, True)
    assert copy.data == data


def test_every_single_bit_error_is_caught():
    beats = model.build_packet(1, 2, 3, 4, False, block_bytes(8))
    for index in range(18):
        for bit in range(32):
            damaged = list(beats)
            damaged[index] = Beat(beats[index].word ^ (1 << bit), beats[index].last)
            assert model.parse_packet(damaged) == (None, "crc")


def test_wrong_lengths_are_dropped():
    beats = model.build_packet(1, 2, 3, 4, False, block_bytes(9))
    assert model.parse_packet(beats[:17])[1] == "length"
    assert model.parse_packet(beats + [Beat(0, True)])[1] == "length"
    stream = beats[:17] + [Beat(beats[17].word, False), Beat(0, True)] + beats
    packets = model.split_packets(stream)
    assert [len(p) for p in packets] == [19, 18]


# MERGE RULES

def test_merge_rules():
    good = {n: model.Copy(0, 0, 0, n, False, b"") for n in range(4)}
    flagged = model.Copy(0, 0, 0, 0, True, b"")
    assert model.replaces(flagged, None)
    assert model.replaces(good[3], None)
    assert model.replaces(good[3], flagged)
    assert not model.replaces(flagged, good[3])
    assert not model.replaces(flagged, flagged)
    assert model.replaces(good[1], good[2])
    assert not model.replaces(good[2], good[2])
    assert not model.replaces(good[3], good[2])


def test_slice_buffer_keeps_best_copy():
    channel = HeadChannel()
    first = block_bytes(1)
    better = block_bytes(2)
    tie = block_bytes(3)
    assert channel.receive(packet(0, 1, 2, 5, True, first)) == "written"
    assert channel.receive(packet(0, 1, 2, 5, False, better)) == "written"
    assert channel.receive(packet(0, 1, 2, 5, False, tie)) == "kept"
    assert channel.receive(packet(0, 1, 2, 6, False, tie)) == "kept"
    assert channel.receive(packet(0, 1, 2, 0, True, tie)) == "kept"
    assert channel.find(0).kept[(1, 2)].data == better


def test_erasure_bits():
    channel = HeadChannel()
    for track in range(8):
        for block in range(8):
            flagged = track == 3 and block == 7
            if not (track == 6 and block == 0):
                channel.receive(packet(0, track, block, 0, flagged))
    assert channel.close(0).erasures() == 0b01001000


def test_reserved_bits_are_ignored():
    channel = HeadChannel()
    assert channel.receive(packet(0, 0, 0, 3, False, reserved=0x7FFF)) == "written"


# SLICE RULES

def test_next_slice_seals_open_one():
    channel = HeadChannel()
    channel.receive(packet(0, 0, 0))
    assert channel.receive(packet(1, 0, 0)) == "written"
    assert channel.find(0).state == "sealed"
    assert channel.receive(packet(0, 0, 1)) == "stale"
    assert channel.close(0).kept.keys() == {(0, 0)}


def test_stale_ids_are_dropped():
    channel = HeadChannel()
    channel.receive(packet(0, 0, 0))
    for stale in range(8, 16):
        assert channel.receive(packet(stale, 1, 1)) == "stale"
    assert channel.newest == 0


def test_first_slice_after_reset():
    channel = HeadChannel()
    for stale in range(7, 15):
        assert channel.receive(packet(stale)) == "stale"
    assert channel.receive(packet(15)) == "closed"
    assert channel.buffers == []


def test_skipped_slice_is_erased():
    channel = HeadChannel()
    assert channel.receive(packet(1, 0, 0)) == "written"
    skipped = channel.find(0)
    assert skipped.state == "sealed"
    assert skipped.erasures() == 0xFF
    assert channel.close(0) is skipped


def test_third_slice_waits():
    channel = HeadChannel()
    channel.receive(packet(0))
    channel.receive(packet(1))
    parsed = packet(2)
    assert not channel.would_progress(parsed)
    with pytest.raises(model.Blocked):
        channel.receive(parsed)
    channel.accept_decode(0)
    channel.close(0)
    channel.release(0)
    assert channel.would_progress(parsed)
    assert channel.receive(parsed) == "written"


def test_lost_slice_waits_for_two_buffers():
    channel = HeadChannel()
    channel.receive(packet(0))
    parsed = packet(2)
    with pytest.raises(model.Blocked):
        channel.receive(parsed)
    assert channel.find(1).state == "sealed"
    channel.close(0)
    channel.release(0)
    assert channel.receive(parsed) == "written"
    assert channel.close(1).erasures() == 0xFF


def test_close_ahead_opens_erased_slices():
    channel = HeadChannel()
    channel.receive(packet(0))
    channel.accept_decode(0)
    channel.close(0)
    channel.release(0)
    channel.accept_decode(1)
    assert channel.receive(packet(2)) == "written"
    assert channel.receive(packet(1)) == "stale"
    channel.accept_decode(2)
    assert channel.close(1).erasures() == 0xFF
    assert channel.close(2).kept.keys() == {(0, 0)}


def test_copy_ahead_after_its_decode_is_dropped():
    channel = HeadChannel()
    channel.receive(packet(0))
    channel.accept_decode(0)
    channel.accept_decode(1)
    assert channel.receive(packet(1)) == "decoded"
    channel.close(0)
    channel.release(0)
    assert channel.close(1).erasures() == 0xFF


def test_copy_after_decode_is_dropped():
    channel = HeadChannel()
    channel.receive(packet(0, 0, 0))
    channel.accept_decode(0)
    assert channel.receive(packet(0, 0, 1)) == "closed"
    assert channel.close(0).kept.keys() == {(0, 0)}


def test_stale_class_is_kept_from_the_header_beat():
    channel = HeadChannel()
    for number in range(9):
        channel.receive(packet(number))
        channel.accept_decode(number)
        channel.close(number)
        channel.release(number)
    late = packet(0, 1, 1)
    assert channel.header_stale(late)
    channel.accept_decode(9)
    assert channel.close(9).erasures() == 0xFF
    assert not channel.header_stale(late)
    assert channel.receive(late, stale=True) == "stale"
    assert channel.newest == 9
    assert len(channel.buffers) == 1


def test_copy_headed_before_its_decode_is_merged():
    channel = HeadChannel()
    channel.receive(packet(0, 0, 0))
    early = packet(0, 0, 1)
    accepted = channel.accepted
    channel.accept_decode(0)
    assert channel.receive(early, False, accepted) == "written"
    assert channel.close(0).kept.keys() == {(0, 0), (0, 1)}


def test_crc_failure_has_no_effect():
    channel = HeadChannel()
    beats = model.build_packet(3, 0, 0, 0, False, block_bytes(4))
    beats[0] = Beat(beats[0].word ^ 1, False)
    assert channel.receive(model.parse_packet(beats)) == "crc"
    assert channel.newest == -1


# COMMANDS

def test_command_parser():
    parser = CommandParser()
    decode = model.command_word(model.OPCODE_DECODE)
    config = model.command_word(model.OPCODE_CONFIG)
    assert parser.beat(model.command_word(0x5, 2)) == ("unknown",)
    assert parser.beat(decode) == ("payload",)
    assert parser.beat(config | 3) == ("payload",)
    assert parser.beat(model.command_word(model.OPCODE_DECODE, 1)) == ("malformed",)
    assert parser.beat(decode) == ("payload",)
    assert parser.beat(config | 2) == ("range",)
    assert parser.beat(config | 7) == ("range",)
    assert parser.beat(decode | 1) == ("wrong",)
    assert parser.beat(config | 4) == ("range",)
    assert parser.beat(decode | 0xFFFF00) == ("decode", 0, 3)
    assert parser.beat(config | 0xFFFFF8 | 3) == ("config", 3)
    assert parser.beat(decode | 1) == ("decode", 1, 3)
    for number in range(2, 18):
        assert parser.beat(decode | (number % 16)) == ("decode", number, 3)
    wide = CommandParser(lanes=6)
    assert wide.beat(config | 0xFFFFF8 | 4) == ("config", 4)
    assert wide.beat(decode) == ("decode", 0, 4)


def mask_word(head, tracks, length=0):
    return model.command_word(model.OPCODE_MASK, length, head << 8 | tracks)


def test_mask_replaces_one_head_byte():
    parser = CommandParser()
    assert parser.mask == 0
    assert parser.beat(mask_word(2, 0x81)) == ("mask", 2, 0x81)
    assert parser.beat(mask_word(0, 0xFF)) == ("mask", 0, 0xFF)
    assert parser.beat(mask_word(2, 0x10) | 0xFFFC00) == ("mask", 2, 0x10)
    assert parser.mask == 0x001000FF
    assert parser.beat(mask_word(0, 0x00)) == ("mask", 0, 0x00)
    assert parser.mask == 0x00100000
    assert CommandParser().mask == 0


def test_malformed_mask_keeps_the_mask():
    parser = CommandParser()
    parser.beat(mask_word(3, 0x0C))
    for length in (1, 2, 15):
        assert parser.beat(mask_word(1, 0xFF, length)) == ("malformed",)
        for _ in range(length):
            assert parser.beat(mask_word(0, 0xFF)) == ("payload",)
    assert parser.mask == 0x0C000000
    assert parser.beat(model.command_word(model.OPCODE_DECODE)) == ("decode", 0, 3)


# PORT-LEVEL RUNS

def small_phase(rng, slices):
    phase = make_cases.Phase(make_cases.OUT_READY_HIGH)
    plans = [make_cases.plan_slice(rng, number, ()) for number in range(slices)]
    for plan in plans:
        phase.add_slice(plan)
    return phase, plans


def test_threshold_beyond_two_slices_deadlocks():
    phase, plans = small_phase(random.Random(20), 3)
    phase.decode(0, make_cases.ends_of(plans[2]))
    phase.decode(1, make_cases.ends_of(plans[2]))
    phase.decode(2, make_cases.ends_of(plans[2]))
    with pytest.raises(model.Deadlock):
        model.run_case(phase.streams(), phase.commands)


def test_copy_racing_its_decode_is_found():
    rng = random.Random(21)
    phase, plans = small_phase(rng, 2)
    copies = [model.parse_packet(beats)[0] for beats in plans[0].packets[0]]
    target = next(copy for copy in copies if copy.corrected > 0)
    late = model.build_packet(0, target.track, target.block, 0, False, block_bytes(22))
    phase.heads[0].insert(len(plans[0].packets[0]), late)
    phase.decode(0, [plans[0].end(0) + 18] + [plans[0].end(head) for head in range(1, 4)])
    phase.decode(1, [plans[1].end(head) + (18 if head == 0 else 0) for head in range(4)])

    def outcomes():
        signatures = set()
        for policy, seed in make_cases.SCHEDULES:
            decoded = model.run_case(phase.streams(), phase.commands, policy, seed)
            signatures.add(tuple(model.slice_signature(item) for item in decoded))
        return signatures

    assert len(outcomes()) == 1
    phase.commands[0] = Command(phase.commands[0].word, 0, tuple(make_cases.ends_of(plans[0])))
    assert len(outcomes()) == 2


def test_close_waits_for_a_copy_headed_before_its_decode():
    rng = random.Random(25)
    phase, plans = small_phase(rng, 2)
    truth = plans[0].truth[24][:model.BLOCK_BYTES]
    first = plans[0].packets[3].index(next(beats for beats in plans[0].packets[3]
                                           if beats[0].word >> 4 & 0x3F == 0))
    plans[0].packets[3].pop(first)
    plans[0].packets[3].append(model.build_packet(0, 0, 0, 0, False, make_cases.altered(rng, truth)))
    phase = make_cases.Phase(make_cases.OUT_READY_HIGH)
    for plan in plans:
        phase.add_slice(plan)
    late_start = plans[0].packet_ends[3][-2]

    def outcomes(offset):
        thresholds = make_cases.ends_of(plans[0])
        thresholds[3] = late_start + offset
        commands = [Command(model.command_word(model.OPCODE_DECODE), 0, tuple(thresholds)),
                    Command(model.command_word(model.OPCODE_DECODE, 0, 1), 0, tuple(make_cases.ends_of(plans[1])))]
        return {tuple(model.slice_signature(item) for item in model.run_case(phase.streams(), commands, policy, seed))
                for policy, seed in make_cases.SCHEDULES}

    # The header comes before DECODE 0, so every order keeps the copy; otherwise some orders drop it
    merged = outcomes(1)
    assert len(merged) == 1
    assert next(iter(merged))[0][1] == 0
    assert len(outcomes(0)) == 2


def test_close_during_a_stale_packet(monkeypatch):
    rng = random.Random(24)
    phase = make_cases.Phase(make_cases.OUT_READY_HIGH)
    plans = []
    for number in range(11):
        heads = range(1, 4) if number == 9 else range(4)
        sent = make_cases.sampled_tracks(rng, heads, 1)
        plans.append(make_cases.plan_slice(rng, number, sent_tracks=sent))
    truth = plans[0].truth[0][:model.BLOCK_BYTES]
    plans[9].packets[0].append(model.build_packet(0, 0, 0, 0, False, make_cases.altered(rng, truth)))
    for plan in plans:
        phase.add_slice(plan)
    for plan in plans:
        thresholds = make_cases.ends_of(plan)
        if plan.number == 9:
            thresholds[0] = plan.packet_ends[0][-1] - 15
        phase.decode(plan.number, thresholds)

    signatures = set()
    for policy, seed in make_cases.SCHEDULES:
        decoded = model.run_case(phase.streams(), phase.commands, policy, seed)
        assert [item.erasure_map for item in decoded] == [plan.expected_map for plan in plans]
        signatures.add(tuple(model.slice_signature(item) for item in decoded))
    assert len(signatures) == 1

    # Judged at its CRC beat, after the close of 9, the copy would look 7 ahead and wait for buffers for ever.
    monkeypatch.setattr(HeadChannel, "header_stale", lambda channel, parsed: False)
    with pytest.raises(model.Deadlock):
        model.run_case(phase.streams(), phase.commands, "commands")
    assert len(model.run_case(phase.streams(), phase.commands, "heads")) == len(plans)


def test_erased_bytes_do_not_matter():
    phase = make_cases.Phase(make_cases.OUT_READY_HIGH)
    plan = make_cases.plan_slice(random.Random(23), 0, (1, 9, 27))
    phase.add_slice(plan)
    phase.decode(0, make_cases.ends_of(plan))
    words = []
    for seed in (1, 2):
        decoded = model.run_case(phase.streams(), phase.commands, filler=random.Random(seed))
        words.append(model.slice_codewords(decoded[0]))
    assert words[0] == words[1]


def decoded_outcome(streams, commands):
    try:
        decoded = model.run_case(streams, commands)
    except model.Deadlock:
        return None
    return [(model.slice_signature(item), model.passes(erased_tracks(item), item.lanes)) for item in decoded]


def test_command_train_shows_every_lost_or_swapped_beat():
    # In the commands case the beats between DECODE 1 and DECODE 2 back up behind the full DECODE place
    phase = make_cases.commands(random.Random(make_cases.TESTS["commands"][1]))[0]
    streams = phase.streams()
    commands = phase.commands
    parser = CommandParser()
    taken = [index for index, command in enumerate(commands) if parser.beat(command.word)[0] == "decode"]
    assert len(taken) == 3
    first, last = taken[1] + 1, taken[2]
    assert last - first >= 8
    reference = decoded_outcome(streams, commands)
    assert len(reference) == 3

    for index in range(first, last):
        lost = commands[:index] + commands[index + 1:]
        assert decoded_outcome(streams, lost) != reference, f"losing command beat {index} does not show"
        if index + 1 < last and commands[index].word != commands[index + 1].word:
            swapped = list(commands)
            swapped[index], swapped[index + 1] = swapped[index + 1], swapped[index]
            assert decoded_outcome(streams, swapped) != reference, (
                f"swapping beats {index} and {index + 1} does not show")


# CASE FILES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.COMMENT
    return lines[1:]


def load_phase(folder, prefix):
    counts = [int(value, 16) for value in read_hex(folder / f"{prefix}counts.hex")]
    assert len(counts) == 8 and counts[7] == 0
    streams = []
    for head in range(4):
        lines = read_hex(folder / f"{prefix}head{head}.hex")
        assert len(lines) == counts[head]
        assert all(len(line) == 9 for line in lines)
        values = [int(line, 16) for line in lines]
        assert all(value >> 33 == 0 for value in values)
        streams.append([Beat(value & 0xFFFFFFFF, bool(value >> 32)) for value in values])
    commands = []
    lines = read_hex(folder / f"{prefix}cmd.hex")
    assert len(lines) == counts[4]
    for line in lines:
        assert len(line) == 28
        value = int(line, 16)
        thresholds = tuple((value >> (80 - 16 * head)) & 0xFFFF for head in range(4))
        commands.append(Command(value & 0xFFFFFFFF, value >> 96, thresholds))
    expect = read_hex(folder / f"{prefix}expect.hex")
    assert len(expect) == counts[5]
    assert all(len(line) == 60 for line in expect)
    return counts[6], streams, commands, expect


@pytest.mark.parametrize("name", sorted(make_cases.TESTS))
def test_case_files(name):
    folder = make_cases.CASE_ROOT / name
    prefixes = [""] + (["after_"] if (folder / "after_counts.hex").exists() else [])
    for prefix in prefixes:
        flags, streams, commands, expect = load_phase(folder, prefix)
        if prefix == "" and name == "reset":
            assert flags & make_cases.RESET_TEST and (flags >> 16) < len(expect)
        # The map of a slice may depend on the order where a copy breaks the ordering rule, its codewords never
        passes = None
        for policy, seed in make_cases.SCHEDULES:
            decoded = model.run_case(streams, commands, policy, seed)
            assert [line for item in decoded for line in make_cases.slice_lines(item)] == expect
            if passes is None:
                passes = [model.passes(erased_tracks(item), item.lanes) for item in decoded]
        for index, line in enumerate(expect):
            value = int(line, 16)
            assert (value >> 208) & 1 == (index % 512 == 511)
            assert (value >> 236) == (passes[index // 512] == 2)


def erased_tracks(item):
    return [track for track in range(model.TRACKS) if (item.erasure_map >> track) & 1]


def slice_pass_marks(name):
    lines = read_hex(make_cases.CASE_ROOT / name / "expect.hex")
    marks = [int(line, 16) >> 236 for line in lines]
    slices = [set(marks[start:start + 512]) for start in range(0, len(marks), 512)]
    assert all(len(values) == 1 for values in slices)
    return [values.pop() for values in slices]


def test_pass_marks():
    # Slice 2 of the workload has five erased data tracks for three lanes. A slice with more than six
    # erasures is not corrected and runs at full rate.
    assert slice_pass_marks("workload") == [0, 0, 1, 0, 0]
    assert slice_pass_marks("two_pass") == [1, 1, 1]
    assert slice_pass_marks("many_erasures") == [0, 0, 0]
    assert slice_pass_marks("lanes_config") == [1, 1, 0, 1, 1]


def test_rate_checked_phases_deliver_before_decode():
    phase = make_cases.Phase(make_cases.OUT_READY_HIGH)
    plans = [make_cases.plan_slice(random.Random(5), number, ()) for number in range(2)]
    for plan in plans:
        phase.add_slice(plan)
    early = make_cases.ends_of(plans[0])
    early[2] -= 1
    phase.decode(0, early)
    phase.decode(1, make_cases.ends_of(plans[1]))
    with pytest.raises(AssertionError, match="DECODE 0 may come before the last beat"):
        make_cases.check_slices_delivered("early", phase)
    phase.flags |= make_cases.HEAD_GAPS
    assert not make_cases.rate_checked(phase.flags)


@pytest.mark.parametrize("name", sorted(make_cases.TESTS))
def test_case_files_are_current(name):
    files = make_cases.build_case(name)
    folder = make_cases.CASE_ROOT / name
    assert sorted(files) == sorted(path.name for path in folder.glob("*.hex"))
    for file_name, lines in files.items():
        assert read_hex(folder / file_name) == lines


# TRACK MASK

def masked_run(erased=(), wrong=(), forced=(), seed=30):
    phase = make_cases.Phase(make_cases.OUT_READY_HIGH)
    plan = make_cases.plan_slice(random.Random(seed), 0, erased)
    make_cases.off_track(random.Random(seed + 1), plan, wrong)
    phase.add_slice(plan)
    phase.force(forced)
    phase.decode(0, make_cases.ends_of(plan))
    decoded = model.run_case(phase.streams(), phase.commands)[0]
    return plan, decoded, model.slice_codewords(decoded)


def written(plan, column):
    return bytes(plan.truth[track][column] for track in range(model.DATA_TRACKS))


def test_forced_track_with_correct_bytes_is_unchanged():
    plan, decoded, words = masked_run(forced=(4, 29))
    assert decoded.forced == decoded.erasure_map == 1 << 4 | 1 << 29
    assert all(word.data == written(plan, column) and not word.fail for column, word in enumerate(words))


def test_forced_track_with_wrong_bytes_is_rebuilt():
    plan, decoded, words = masked_run(wrong=(19,))
    assert decoded.erasure_map == 0
    assert sum(word.data[19] != plan.truth[19][column] for column, word in enumerate(words)) > 500
    plan, decoded, words = masked_run(wrong=(19,), forced=(19,))
    assert all(word.data == written(plan, column) for column, word in enumerate(words))


def test_forced_and_erased_tracks_count_once():
    plan, decoded, words = masked_run(erased=(9, 12, 14, 26), wrong=(3,), forced=(3, 9, 12, 14, 27))
    erased = [track for track in range(model.TRACKS) if decoded.erasure_map >> track & 1]
    assert erased == [3, 9, 12, 14, 26, 27]
    assert model.passes(erased, decoded.lanes) == 2
    assert all(word.data == written(plan, column) and not word.fail for column, word in enumerate(words))


@pytest.mark.parametrize("erased, forced", [((), range(7)), ((10, 18, 30), (1, 9, 17, 25))])
def test_more_than_six_with_forced_tracks_fail(erased, forced):
    plan, decoded, words = masked_run(erased=erased, forced=forced)
    data_erased = [track for track in range(model.DATA_TRACKS) if decoded.erasure_map >> track & 1]
    assert all(word.fail for word in words)
    assert all(word.mask >> track & 1 == 0 for word in words for track in data_erased)


def test_forced_data_tracks_beyond_the_lanes_take_two_passes():
    plan, decoded, words = masked_run(wrong=(0, 8, 16, 24), forced=(0, 8, 16, 24))
    assert model.passes([0, 8, 16, 24], decoded.lanes) == 2
    assert all(word.data == written(plan, column) for column, word in enumerate(words))


def test_mask_applies_to_the_decodes_taken_after_it():
    # DECODE 1 fills the place while slice 0 decodes, so the MASK behind it waits and reaches slice 2 only
    phase, plans = small_phase(random.Random(31), 3)
    phase.mask(0, 0x01)
    phase.decode(0, make_cases.ends_of(plans[1]))
    phase.mask(1, 0x02)
    phase.decode(1, make_cases.ends_of(plans[1]))
    phase.mask(2, 0x04)
    phase.decode(2, make_cases.ends_of(plans[2]))
    for policy, seed in make_cases.SCHEDULES:
        decoded = model.run_case(phase.streams(), phase.commands, policy, seed)
        assert [item.forced for item in decoded] == [0x000001, 0x000201, 0x040201]


def test_release_one_cases_take_no_mask():
    for name in make_cases.TESTS:
        if name in ("track_mask", "erased_latency", "first_collisions"):
            continue
        folder = make_cases.CASE_ROOT / name
        for prefix in ("", "after_"):
            if not (folder / f"{prefix}cmd.hex").exists():
                continue
            parser = CommandParser()
            for command in load_phase(folder, prefix)[2]:
                assert parser.beat(command.word)[0] != "mask", f"{name} sends a MASK"


def test_track_mask_case_covers_its_collisions():
    folder = make_cases.CASE_ROOT / "track_mask"

    # Every command behind DECODE 1 of the first phase is a MASK header, so the reset finds one held
    flags, streams, commands, expect = load_phase(folder, "")
    assert flags & make_cases.RESET_TEST
    parser = CommandParser()
    events = [parser.beat(command.word) for command in commands]
    decodes = [index for index, event in enumerate(events) if event[0] == "decode"]
    assert all(event[0] == "mask" for event in events[decodes[1] + 1:decodes[2]])
    assert all(command.word >> 24 & 0xF == 0 for command in commands)

    flags, streams, commands, expect = load_phase(folder, "after_")
    assert flags & make_cases.FIRST_ACCESS
    assert commands[0].word >> 28 == model.OPCODE_MASK
    decoded = model.run_case(streams, commands)
    counts = {bin(item.forced).count("1") for item in decoded}
    assert set(range(8)) <= counts
    assert any(item.forced >> model.DATA_TRACKS and item.forced & model.FULL_MASK for item in decoded)

    # The heads' own maps, from the same run without the MASKs that are taken
    parser = CommandParser()
    unmasked = [command for command in commands if parser.beat(command.word)[0] != "mask"]
    heads_maps = [item.erasure_map for item in model.run_case(streams, unmasked)]
    assert any(item.forced & heads_map for item, heads_map in zip(decoded, heads_maps))
    erased = [[track for track in range(model.TRACKS) if item.erasure_map >> track & 1] for item in decoded]
    assert 2 in [model.passes(tracks, 3) for tracks in erased]
    assert any(len(tracks) > 6 for tracks in erased)
    lengths = [command.word >> 24 & 0xF for command in commands if command.word >> 28 == model.OPCODE_MASK]
    assert {1, 2, 15} <= set(lengths)

    # The case ends with every track forced, for the test that runs after it behind a reset
    parser = CommandParser()
    for command in commands:
        parser.beat(command.word)
    assert parser.mask == 0xFFFFFFFF


# FIRST GROUP REQUEST

def probe_slices(folder, prefix=""):
    """Each latency probe of a case phase: its command, its decoded slice, and the commands after it up to the
    next probe with their parser events."""
    flags, streams, commands, expect = load_phase(folder, prefix)
    decoded = {item.number: item for item in model.run_case(streams, commands)}
    parser = CommandParser()
    probes = []
    for command in commands:
        event = parser.beat(command.word)
        if command.flags & model.PAUSE_PROBES:
            probes.append((command, decoded[event[1]], []))
        elif probes:
            probes[-1][2].append((command, event))
    return flags, probes


@pytest.mark.parametrize("name", ["workload", "close_race", "track_mask", "erased_latency", "erased_heads",
                                  "first_collisions"])
def test_probes_carry_their_erased_tracks(name):
    folder = make_cases.CASE_ROOT / name
    prefixes = [""] + (["after_"] if (folder / "after_counts.hex").exists() else [])
    for prefix in prefixes:
        for command, item, _ in probe_slices(folder, prefix)[1]:
            assert command.flags >> model.COUNT_SHIFT == len(erased_tracks(item))


def test_workload_times_the_six_track_slice():
    _, probes = probe_slices(make_cases.CASE_ROOT / "workload")
    counts = [len(erased_tracks(item)) for _, item, _ in probes]
    assert counts == [0, 6]
    assert all(command.flags & model.SLICE_PROBE for command, _, _ in probes[1:])


def test_erased_latency_covers_every_count():
    flags, probes = probe_slices(make_cases.CASE_ROOT / "erased_latency")
    assert flags & make_cases.ERASED_FIGURES
    kinds = {}
    for _, item, _ in probes:
        tracks = erased_tracks(item)
        heads = item.erasure_map & ~item.forced
        source = "mixed" if heads and item.forced else "forced" if item.forced else "heads"
        data = [track for track in tracks if track < model.DATA_TRACKS]
        kinds.setdefault(len(tracks), set()).add(source)
        if tracks and not data:
            kinds[len(tracks)].add("parity only")
        if data and len(data) == len(tracks):
            kinds[len(tracks)].add("data only")
        kinds[len(tracks)].add(model.passes(tracks, item.lanes))
    assert set(range(9)) <= set(kinds)
    for count in range(1, 8):
        assert {"heads", "forced"} <= kinds[count]
    for count in range(2, 8):
        assert "mixed" in kinds[count]
    assert all({"parity only", "data only"} <= kinds[count] for count in range(1, 7))
    assert all(2 in kinds[count] for count in (4, 5, 6))


def test_erased_heads_take_no_mask():
    _, probes = probe_slices(make_cases.CASE_ROOT / "erased_heads")
    assert all(item.forced == 0 for _, item, _ in probes)
    assert set(range(9)) <= {len(erased_tracks(item)) for _, item, _ in probes}


def test_first_collisions_meet_the_waiting_request():
    folder = make_cases.CASE_ROOT / "first_collisions"
    flags, probes = probe_slices(folder)
    streams, commands = load_phase(folder, "")[1:3]
    decoded = model.run_case(streams, commands)

    # Every command timed from a probe is taken while the probe's first group request waits for the solve of
    # six erased tracks, from the cycle after the map lands (A+10) to the cycle in which it leaves (A+43).
    met = set()
    for _, item, following in probes:
        assert len(erased_tracks(item)) == 6
        for other, event in following:
            if other.flags & model.AFTER_PROBE:
                assert 10 <= other.flags >> model.COUNT_SHIFT <= 43
                met.add(event[0])
    assert {"decode", "config", "mask", "range"} <= met

    # A DECODE taken while a request waits starts back to back, with other erased tracks, and with kept copies
    # that are not a codeword's, so a solve held from the slice before shows
    numbers = [item.number for _, item, _ in probes]
    for _, item, following in probes:
        for other, event in following:
            if event[0] == "decode":
                behind = decoded[event[1]]
                assert behind.number == item.number + 1 and behind.number not in numbers
                assert behind.erasure_map != item.erasure_map
                column = [behind.tracks[track][0] for track in range(model.TRACKS)]
                assert model.syndromes(column) != [0] * 6

    # A MASK taken while the request waits changes the forced tracks of the next slice
    waiting = next(item for _, item, following in probes
                   if any(event[0] == "mask" and other.flags & model.AFTER_PROBE for other, event in following))
    assert decoded[waiting.number + 1].forced != waiting.forced

    # The reset comes while the last probe waits, with a byte of the mask set for every head
    assert flags & make_cases.RESET_TEST and flags & make_cases.TIMED_RESET
    assert 10 <= flags >> 16 <= 43
    assert commands[-1].flags & model.LATENCY_PROBE and probes[-1][1].number == decoded[-1].number
    assert all(decoded[-1].forced >> (model.HEAD_TRACKS * head) & 0xFF for head in range(model.HEADS))

    after_flags, after_probes = probe_slices(folder, "after_")
    after_commands = load_phase(folder, "after_")[2]
    assert after_flags & make_cases.FIRST_ACCESS
    assert after_commands[0].word >> 28 == model.OPCODE_MASK and after_commands[0].thresholds == model.NO_THRESHOLD
    assert after_probes[0][1].forced == 0x0A << model.HEAD_TRACKS


def test_phase_takes_several_latency_probes():
    phase, plans = small_phase(random.Random(32), 2)
    phase.decode(0, make_cases.ends_of(plans[0]), model.LATENCY_PROBE)
    phase.decode(1, make_cases.ends_of(plans[1]), model.LATENCY_PROBE)
    phase.at(12)
    with pytest.raises(AssertionError, match="follows none"):
        make_cases.phase_files("probes", phase)
    phase.commands[-1] = phase.commands[-1]._replace(flags=model.LATENCY_PROBE)
    files = make_cases.phase_files("probes", phase)
    assert len(files["cmd.hex"]) == 2

