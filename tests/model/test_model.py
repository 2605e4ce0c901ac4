import binascii
import filecmp
import random
import tempfile
from collections import deque
from pathlib import Path

import pytest

from ananke import crc, generate, gf, lanes, rs
from ananke import flits as fl
from ananke import link
from ananke.pcs import PostFec
from ananke.scrambler import Descrambler, Scrambler
from ananke.stream import REPEAT_WORDS, Stream
from ananke.transcode import (DATA, IDLE, IDLE_BLOCK, LOST, Block66, blocks66,
                              data_blocks, descramble, flit_of, transcode, untranscode)


def random_codeword(rng):
    return rs.encode([rng.randrange(1024) for _ in range(rs.K)])


def add_errors(rng, codeword, count, positions=range(rs.N)):
    received = list(codeword)
    for s in rng.sample(list(positions), count):
        received[s] ^= rng.randrange(1, 1024)
    return received


# GF(2^10)
def test_field_is_generated_by_alpha():
    seen = {gf.alpha_power(i) for i in range(gf.ORDER)}
    assert len(seen) == gf.ORDER
    assert gf.alpha_power(gf.ORDER) == 1
    assert gf.alpha_power(10) == gf.alpha_power(3) ^ 1


def test_inverse_and_division():
    for a in range(1, 1024):
        assert gf.mul(a, gf.inv(a)) == 1
    assert gf.div(gf.mul(77, 500), 500) == 77


# REED-SOLOMON
def test_generator_roots_are_alpha_0_to_13():
    for j in range(rs.PARITY):
        assert gf.poly_eval(rs.GENERATOR, gf.alpha_power(j)) == 0
    assert gf.poly_eval(rs.GENERATOR, gf.alpha_power(rs.PARITY)) != 0
    assert rs.GENERATOR[-1] == 1 and len(rs.GENERATOR) == rs.PARITY + 1


def test_encoded_codeword_has_zero_syndromes_by_horner():
    rng = random.Random(1)
    message = [rng.randrange(1024) for _ in range(rs.K)]
    codeword = rs.encode(message)
    assert codeword[:rs.K] == message
    # Horner over the symbols in order, highest power first, independent of the encoder.
    for j in range(rs.PARITY):
        value = 0
        for symbol in codeword:
            value = gf.mul(value, gf.alpha_power(j)) ^ symbol
        assert value == 0


def test_single_error_syndromes():
    rng = random.Random(2)
    codeword = random_codeword(rng)
    position, value = 100, 0x155
    codeword[position] ^= value
    expected = [gf.mul(value, gf.alpha_power(j * (rs.N - 1 - position))) for j in range(rs.PARITY)]
    assert rs.syndromes(codeword) == expected


def test_zero_message_gives_zero_parity():
    assert rs.encode([0] * rs.K) == [0] * rs.N


@pytest.mark.parametrize("count", range(8))
def test_round_trip_up_to_seven_errors(count):
    rng = random.Random(10 + count)
    for _ in range(12):
        codeword = random_codeword(rng)
        received = add_errors(rng, codeword, count)
        decoded = rs.decode(received)
        assert decoded.codeword == codeword
        assert decoded.corrected == count
        assert not decoded.uncorrectable


def test_burst_at_both_ends_and_in_parity():
    rng = random.Random(20)
    codeword = random_codeword(rng)
    for positions in (range(7), range(rs.N - 7, rs.N), range(rs.K, rs.N)):
        received = add_errors(rng, codeword, 7, positions)
        assert rs.decode(received).codeword == codeword


@pytest.mark.parametrize("count", [8, 9, 12, 20])
def test_eight_or_more_errors_are_flagged(count):
    rng = random.Random(30 + count)
    for _ in range(15):
        codeword = random_codeword(rng)
        decoded = rs.decode(add_errors(rng, codeword, count))
        assert decoded.uncorrectable
        assert decoded.flagged_degree or decoded.length <= rs.T


def test_degree_flag_leaves_codeword_unchanged():
    rng = random.Random(40)
    errors = generate.degree_pattern(rng, list(range(rs.N)), 8)
    codeword = random_codeword(rng)
    received = [symbol ^ errors.get(s, 0) for s, symbol in enumerate(codeword)]
    decoded = rs.decode(received)
    assert decoded.flagged_degree and decoded.length > rs.T
    assert decoded.codeword == received


def test_root_flag_keeps_corrections_at_found_roots():
    rng = random.Random(41)
    errors = generate.root_pattern(rng, list(range(rs.N)), 9)
    codeword = random_codeword(rng)
    received = [symbol ^ errors.get(s, 0) for s, symbol in enumerate(codeword)]
    decoded = rs.decode(received)
    assert decoded.flagged_roots and not decoded.flagged_degree
    changed = [s for s in range(rs.N) if decoded.codeword[s] != received[s]]
    assert changed == [s for s, value in zip(decoded.positions, decoded.values) if value]


def test_lone_first_syndrome_is_flagged_by_root_count():
    errors = generate.first_syndrome_only()
    syndrome = rs.error_syndromes(errors)
    assert syndrome[0] and not any(syndrome[1:])
    locator, length = rs.berlekamp_massey(syndrome)
    assert length == 1 and gf.poly_degree(locator) == 0
    decoded = rs.decode([errors.get(s, 0) for s in range(rs.N)])
    assert decoded.flagged_roots and decoded.corrected == 0


def test_decoder_detects_a_flipped_bit():
    rng = random.Random(50)
    codeword = random_codeword(rng)
    damaged = list(codeword)
    damaged[321] ^= 1 << 4
    assert any(rs.syndromes(damaged))
    decoded = rs.decode(damaged)
    assert decoded.positions == [321] and decoded.values == [1 << 4]


# CRC
def reverse(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


def test_crc32_against_binascii():
    # binascii.crc32 is the reflected CRC-32 with a final XOR. Our register is not reflected but
    # takes bit 0 of each byte first, so it holds the reflected register bit-reversed, without
    # that final XOR.
    for message in (b"123456789", bytes(range(32)), b"\xff" * 28):
        value = int.from_bytes(message, "little")
        expected = reverse(binascii.crc32(message) ^ 0xFFFFFFFF, 32)
        assert crc.crc32(value, 8 * len(message)) == expected
        assert crc.crc32_serial(value, 8 * len(message)) == expected
    assert crc.crc32(int.from_bytes(b"123456789", "little"), 72) == reverse(0xCBF43926 ^ 0xFFFFFFFF, 32)


def test_crc16_against_binascii():
    # binascii.crc_hqx is the MSB-first CRC-16/CCITT, so it matches ours on bit-reversed bytes.
    for message in (b"123456789", bytes(6), b"\x01\x80\x00\xff\x12\x34"):
        value = int.from_bytes(message, "little")
        mirrored = bytes(reverse(byte, 8) for byte in message)
        expected = binascii.crc_hqx(mirrored, 0xFFFF)
        assert crc.crc16(value, 8 * len(message)) == expected
        assert crc.crc16_serial(value, 8 * len(message)) == expected


def test_crc_of_odd_widths_matches_serial():
    rng = random.Random(60)
    for width in (1, 7, 13, 47, 48, 223, 224, 257):
        value = rng.getrandbits(width)
        assert crc.crc16(value, width) == crc.crc16_serial(value, width)
        assert crc.crc32(value, width) == crc.crc32_serial(value, width)


# SCRAMBLER
def test_scrambler_round_trip_and_self_synchronization():
    rng = random.Random(70)
    data = rng.getrandbits(4000)
    scrambler = Scrambler(rng.getrandbits(58))
    line = 0
    position = 0
    for width in (64, 64, 5, 300, 3567):
        line |= scrambler.scramble((data >> position) & ((1 << width) - 1), width) << position
        position += width
    assert line != data
    descrambler = Descrambler(0)
    out = descrambler.descramble(line, 4000)
    assert out >> 58 == data >> 58
    synced = Descrambler(scrambler.state)
    assert synced.state == scrambler.state


def test_scrambler_matches_serial_definition():
    rng = random.Random(71)
    history = [rng.getrandbits(1) for _ in range(58)]
    bits = [rng.getrandbits(1) for _ in range(500)]
    scrambler = Scrambler(sum(bit << k for k, bit in enumerate(history)))
    line = scrambler.scramble(sum(bit << i for i, bit in enumerate(bits)), 500)
    for i, bit in enumerate(bits):
        history.append(bit ^ history[-39] ^ history[-58])
        assert (line >> i) & 1 == history[-1]


# TRANSCODING
def test_data_group_round_trip():
    rng = random.Random(80)
    flit = rng.getrandbits(256)
    state = rng.getrandbits(58)
    block = transcode(data_blocks(flit), Scrambler(state))
    group = untranscode(block)
    assert group.kind == DATA and block & 1
    assert flit_of(descramble(group, Descrambler(state))) == flit


def test_idle_group_round_trip_and_four_66b_blocks():
    state = 0x123456789ABCDE
    block = transcode([IDLE_BLOCK] * 4, Scrambler(state))
    group = untranscode(block)
    assert group.kind == IDLE
    assert (block >> 1) & 0xF == 0 and (block >> 5) & 0xF == 0x1
    payloads = descramble(group, Descrambler(state))
    recovered = blocks66(group, payloads)
    assert all(not entry.data for entry in recovered)
    assert recovered[0].payload & 0xFF == 0x1E
    # The stand-in type bits reach 39 and 58 bits on, so payload 1 bits 1:0 are not recovered.
    assert recovered[1].payload >> 2 == IDLE_BLOCK.payload >> 2
    assert [entry.payload for entry in recovered[2:]] == [IDLE_BLOCK.payload] * 2


def test_descrambler_recovers_after_a_control_group():
    rng = random.Random(81)
    scrambler = Scrambler(rng.getrandbits(58))
    flit = rng.getrandbits(256)
    idle = transcode([IDLE_BLOCK] * 4, scrambler)
    data = transcode(data_blocks(flit), scrambler)
    descrambler = Descrambler(0)
    descramble(untranscode(idle), descrambler)
    assert flit_of(descramble(untranscode(data), descrambler)) == flit


def test_other_control_groups_are_lost():
    assert untranscode(0x1 << 5).kind == IDLE
    assert untranscode(0x2 << 5).kind == LOST
    assert untranscode((0x1 << 5) | (0b0010 << 1)).kind == LOST
    with pytest.raises(ValueError):
        transcode([Block66(True, 0)] + [IDLE_BLOCK] * 3, Scrambler())


# LANES
def test_marker_fields():
    marker = lanes.lane_marker(2)
    assert marker & ((1 << 64) - 1) == 0xA5F0C33C965A0FF0
    assert (marker >> 64) & 0xFF == 2 and (marker >> 72) & 0xFF == 0xFD
    message = lanes.marker_message()
    assert message >> 480 == 0
    assert message.bit_length() <= lanes.MARKER_BITS


def test_lane_distribution_round_trip_with_permutation_and_skew():
    rng = random.Random(90)
    codewords = [random_codeword(rng) for _ in range(3)]
    codewords[0] = rs.encode([(lanes.marker_message() >> (10 * s)) & 0x3FF for s in range(rs.K)])
    lane_map = [3, 0, 2, 1]
    prefixes = [17, 150, 0, 63]
    logical = [0] * 4
    for index, codeword in enumerate(codewords):
        for lane, piece in enumerate(lanes.distribute(codeword)):
            logical[lane] |= piece << (lanes.LANE_BITS * index)
    words = []
    count = (3 * lanes.LANE_BITS + min(prefixes)) // 32
    for physical, lane in enumerate(lane_map):
        prefix = Stream._prefix(prefixes[physical], rng)
        words.append(lanes.to_words(prefix | (logical[lane] << prefixes[physical]), count))
    framed, locks = lanes.frame(words)
    assert [entry.logical for entry in sorted(locks, key=lambda e: e.physical)] == lane_map
    assert [entry.offset for entry in sorted(locks, key=lambda e: e.physical)] == prefixes
    assert [symbols for symbols, _ in framed[:2]] == codewords[:2]
    assert framed[0][1]


def test_group_layout():
    codeword = list(range(rs.N))
    groups = lanes.groups([s % 1024 for s in codeword])
    assert len(groups) == 44
    assert (groups[1] >> 10) & 0x3FF == 13


# FLITS AND LINK CHECK
def test_packet_build_and_check():
    rng = random.Random(100)
    packet = fl.build_packet(2, 77, 0x123, [rng.getrandbits(256) for _ in range(5)])
    assert fl.head_good(packet[0]) and fl.tseq_of(packet[0]) == 77 and fl.ack_of(packet[0]) == 0x123
    check = fl.LinkCheck("B")
    for time, flit in enumerate(packet):
        check.flit(flit, time)
    assert len(check.copies) == 1 and check.copies[0].good


def test_link_check_rejects_damage():
    rng = random.Random(101)
    packet = fl.build_packet(0, 5, 0xFFF, [rng.getrandbits(256) for _ in range(4)])
    bad_head = list(packet)
    bad_head[0] ^= 1 << 30
    bad_body = list(packet)
    bad_body[1] ^= 1 << 200
    short = packet[:2] + packet[3:]
    outcomes = []
    for flits in (bad_head, bad_body, short):
        check = fl.LinkCheck("B")
        for time, flit in enumerate(flits):
            check.flit(flit, time)
        outcomes.append([copy.good for copy in check.copies])
    assert outcomes == [[], [False], [False]]


def test_control_flits():
    init = fl.build_control(fl.TYPE_INIT, 0xFFF, seen=1, run=1)
    assert fl.head_good(init) and fl.ht(init) == fl.HT_CONTROL
    assert fl.seen_of(init) == 1 and fl.run_of(init) == 1
    assert not fl.head_good(init ^ (1 << fl.SEEN_BIT))
    assert not fl.head_good(fl.with_crc_h(init | (1 << 40)))
    assert not fl.head_good(fl.build_control(fl.TYPE_ACK, 0xFFF, run=1))
    data = fl.build_packet(0, 3, 0xFFF, [0, 0, 0])[0]
    assert fl.head_good(data) and not fl.head_good(fl.with_crc_h(data | (1 << fl.RUN_BIT)))


# LINK START
START_TABLE = [
    (link.HOLD, 0, 0, link.HOLD, set(), 0),
    (link.HOLD, 1, 0, link.HOLD, set(), 0),
    (link.HOLD, 1, 1, link.HOLD, set(), 0),
    (link.WAIT, 0, 0, link.SEEN, {link.RESTART}, 0),
    (link.WAIT, 1, 0, link.RUN, set(), 1),
    (link.WAIT, 1, 1, link.RUN, set(), 0),
    (link.SEEN, 0, 0, link.SEEN, {link.RESTART}, 0),
    (link.SEEN, 1, 0, link.RUN, set(), 1),
    (link.SEEN, 1, 1, link.RUN, set(), 0),
    (link.RUN, 0, 0, link.RUN, {link.RESTART, link.RENUMBER}, 1),
    (link.RUN, 1, 0, link.RUN, set(), 1),
    (link.RUN, 1, 1, link.RUN, set(), 0),
]


@pytest.mark.parametrize("state, seen, run, after, actions, answers", START_TABLE)
def test_link_start_transitions(state, seen, run, after, actions, answers):
    start = link.LinkStart()
    start.state = state
    assert start.take(seen, run, 5000) == actions
    assert start.state == after and start.answers == answers
    if answers:
        assert start.init_flags(5000) == (1, 1)


def test_init_at_reset_and_every_interval_and_the_hold():
    start = link.LinkStart(interval=64, reset_time=100)
    assert start.interval == link.ACK_INTERVAL_MINIMUM
    sent = []
    for now in range(100, 100 + 3 * start.interval + 1):
        start.update(now)
        if now == 1000:
            assert start.take(1, 0, now) == set() and start.state == link.HOLD
        if now == 1500:
            assert start.take(0, 0, now) == {link.RESTART}
        flags = start.init_flags(now)
        if flags is not None:
            sent.append((now, flags))
    assert sent == [(100, (0, 0)), (1124, (0, 0)), (2148, (1, 0)), (3172, (1, 0))]
    assert start.history == [(100, link.HOLD), (1124, link.WAIT), (1500, link.SEEN)]


# MERGE
def running_merge(crossbar=None):
    start = link.LinkStart()
    start.state = link.RUN
    return link.Merge(start, crossbar)


def packet(seq, length):
    rng = random.Random(seq * 16 + length)
    return fl.build_packet(0, seq, 0xFFF, [rng.getrandbits(256) for _ in range(length)])


def feed(merge, path, first, flits, spacing=3, lost=()):
    """One copy's flits reach a path from a cycle on; positions in lost come as lost blocks."""
    arrive = merge.arrive_b if path == "B" else merge.arrive_a
    for position, flit in enumerate(flits):
        arrive(first + spacing * position, LOST if position in lost else DATA, flit)
    return first + spacing * len(flits)


def run_merge(merge, cycles):
    for now in range(cycles):
        merge.cycle(now)
    return merge


def test_corrected_copy_waits_while_bypass_owns_its_number():
    good = packet(0, 3)
    merge = running_merge()
    feed(merge, "B", 20, good, lost={1})
    feed(merge, "A", 24, good)
    run_merge(merge, 100)
    assert [(f.copy.path, f.good) for f in merge.output] == [("B", False), ("A", True)]
    assert merge.crossbar.delivered() == [good]


def test_t_seq_is_compared_with_the_current_r_exp():
    # Credits are still short when path B's copy arrives, so it is forwarded from the bypass
    # buffer, and path A's head of the same packet comes at every cycle around its tail.
    first = packet(0, 3)
    for offset in range(40):
        merge = running_merge()
        feed(merge, "B", 2, first)
        feed(merge, "A", 4 + offset, first)
        run_merge(merge, 120)
        assert merge.crossbar.delivered() == [first], offset


def sixteen_credit_traffic():
    merge = running_merge(link.Crossbar(grant=16, hold_open=True))
    sent = [packet(seq, 15) for seq in range(4)]
    time = 20
    for flits in sent:
        time = feed(merge, "B", time, flits)
    run_merge(merge, time + 200)
    return merge, sent


def test_every_head_waits_for_sixteen_credits(monkeypatch):
    merge, sent = sixteen_credit_traffic()
    assert merge.crossbar.delivered() == sent
    monkeypatch.setattr(link, "HEAD_CREDITS", 1)
    with pytest.raises(AssertionError, match="without a credit"):
        sixteen_credit_traffic()


def late_first_packet():
    merge = running_merge()
    sent = [packet(seq, 3 + seq % 13) for seq in range(12)]
    time = 20
    for flits in sent[1:]:
        time = feed(merge, "B", time, flits)
    feed(merge, "A", time, sent[0])
    run_merge(merge, time + 300)
    return merge, sent


def test_bypass_buffer_takes_a_copy_only_with_room_for_fifteen_flits(monkeypatch):
    merge, sent = late_first_packet()
    delivered = merge.crossbar.delivered()
    stored = len(delivered) - 1
    assert delivered == sent[:1 + stored]
    assert merge.counts.bypass_drops == len(sent) - 1 - stored > 0
    assert sum(len(flits) for flits in sent[1:1 + stored]) + fl.MAX_LENGTH > link.BYPASS_BUFFER_FLITS
    monkeypatch.setattr(link, "STORE_ROOM", 1)
    with pytest.raises(AssertionError, match="bypass buffer overflows"):
        late_first_packet()


def test_stale_copy_leaves_the_bypass_buffer_at_once():
    # Path A's head waits only for credits, so it keeps its place ahead of the path B copy that
    # arrives after it, and that copy is stale once path A's tail is through.
    first = packet(0, 5)
    second = packet(1, 3)
    merge = running_merge()
    feed(merge, "A", 2, first)
    feed(merge, "B", 6, first)
    feed(merge, "B", 40, second)
    run_merge(merge, 100)
    assert merge.crossbar.delivered() == [first, second]
    assert [(f.copy.path, f.source) for f in merge.output] == [("A", link.FROM_A), ("B", link.CUT)]
    assert merge.counts.stale_discards == 1


def test_path_a_gives_up_when_the_decoder_spare_is_full():
    slow = packet(0, 15)
    merge = running_merge()
    feed(merge, "B", 20, slow, spacing=6, lost={14})
    time = feed(merge, "A", 30, slow)
    for cycle in range(time, time + 150, 3):
        merge.arrive_a(cycle, IDLE)
    run_merge(merge, 300)
    assert merge.counts.give_ups == 1
    assert merge.crossbar.delivered() == [] and merge.counts.error_tails == 1
    assert merge.counts.largest_backlog == link.DECODER_SPARE_BLOCKS


def test_init_seen_0_while_running_restarts_receive():
    first = packet(0, 15)
    merge = running_merge()
    feed(merge, "B", 2, first)
    feed(merge, "B", 50, packet(1, 4))
    merge.arrive_a(30, DATA, fl.build_control(fl.TYPE_INIT, 0xFFF))
    now = 0
    while ("restart",) not in merge.notices:
        merge.cycle(now)
        now += 1
    assert merge.r_exp == 0 and not merge.buffer and merge.owner.closing
    assert ("renumber",) in merge.notices and merge.start.answers == 1
    for now in range(now, 200):
        merge.cycle(now)
    flits, error = merge.crossbar.packets[0]
    assert error and flits[:-1] == first[:len(flits) - 1] and fl.ht(flits[-1]) == fl.HT_TAIL
    assert merge.crossbar.delivered() == [] and merge.owner is None


def test_renumbering_replays_from_zero():
    start = link.LinkStart()
    start.state = link.RUN
    sender = link.Transmitter(start)
    heads = []
    offered = 0
    for now in range(400):
        if offered < 5:
            offered += sender.offer(0, [offered << 64] * 3, now)
        flit = sender.send(now)
        if flit is not None and fl.ht(flit) == fl.HT_HEAD:
            heads.append((fl.tseq_of(flit), fl.field_of(flit, 64, 8)))
        if now == 100:
            sender.acknowledge(2, now)
            sender.renumber()
    assert heads[:5] == [(seq, seq) for seq in range(5)]
    assert heads[5:] == [(0, 3), (1, 4)]


# STREAM AND MERGE
def small_stream():
    stream = Stream(5, [1, 0, 3, 2], [3, 40, 70, 11])
    peer = generate.Peer(stream)
    first = generate.start(stream, peer)
    peer.until(generate.slot_of(first + 1, 0))
    return stream, peer


def test_post_fec_recovers_every_flit():
    stream, peer = small_stream()
    result = stream.build()
    delivered = [f.copy.flits for f in result.output]
    assert delivered == [peer.sent[seq] for seq in range(peer.next_seq)]
    assert all(f.mark == link.BYPASS for f in result.output)


def test_vector_start_follows_the_link_start():
    stream, _ = small_stream()
    result = stream.build()
    generate.check_start(stream, result)
    assert [state for _, state in result.start] == [link.HOLD, link.WAIT, link.SEEN, link.RUN]


def test_start_check_fails_on_an_init_inside_the_hold():
    stream = Stream(5, [1, 0, 3, 2], [3, 40, 70, 11])
    peer = generate.Peer(stream)
    stream.idle()
    peer.control(fl.TYPE_INIT)
    stream.idle(300)
    peer.control(fl.TYPE_INIT)
    stream.idle(generate.slot_of(36, 0) - len(stream.slots))
    peer.control(fl.TYPE_INIT, 1, 0)
    stream.idle(generate.slot_of(39, 0) - len(stream.slots))
    peer.control(fl.TYPE_INIT, 1, 1)
    stream.idle(generate.slot_of(41, 0) - len(stream.slots))
    peer.until(generate.slot_of(42, 0))
    result = stream.build()
    with pytest.raises(ValueError, match="hold"):
        generate.check_start(stream, result)


def test_trailer_repeats_cleanly():
    stream, _ = small_stream()
    result = stream.build()
    words = [lane + lane[-REPEAT_WORDS:] * 2 for lane in result.words]
    framed, _ = lanes.frame(words)
    post = PostFec()
    for index, (symbols, marker) in enumerate(framed):
        blocks = post.codeword(symbols, marker)
        if index >= result.codewords:
            assert not any(rs.syndromes(symbols))
            assert all(kind == IDLE for _, kind, _ in blocks)


def test_damaged_bypass_copy_is_closed_and_corrected_copy_wins():
    stream, peer = small_stream()
    packet = peer.packet(8)
    stream.corrupt_block_symbols(stream.slots_of(packet)[3], 2)
    peer.until(len(stream.slots) + 40)
    result = stream.build()
    copies = [(f.copy.path, f.copy.tseq, f.good) for f in result.output]
    seq = fl.tseq_of(packet.flits[0])
    assert copies.count(("B", seq, False)) == 1 and copies.count(("A", seq, True)) == 1
    generate.delivered_in_order(result, peer.sent)


def test_packet_lost_on_both_paths_waits_for_the_replay():
    stream, peer = small_stream()
    packet = peer.packet(15)
    codeword = stream.position(stream.slots_of(packet)[2])[0]
    symbols = [s for slot in stream.slots_of(packet)[2:-2]
               for s in generate.block_symbols(stream.position(slot)[1])
               if stream.position(slot)[0] == codeword]
    generate.apply(stream, codeword, generate.degree_pattern(random.Random(3), symbols, 8))
    peer.until(len(stream.slots) + 60)
    before = stream.build()
    delivered = {f.copy.tseq for f in before.output if f.good}
    lost = fl.tseq_of(packet.flits[0])
    assert lost not in delivered and max(delivered) < lost
    assert before.counts["merge"].ahead_discards > 0
    stream.idle(200)
    peer.replay(lost)
    generate.delivered_in_order(stream.build(), peer.sent)


def test_in_order_check_fails_on_a_bad_delivery():
    stream, peer = small_stream()
    result = stream.build()
    sent = dict(peer.sent)
    sent[1] = sent[1][:-1] + [sent[1][-1] ^ (1 << 100)]
    with pytest.raises(ValueError):
        generate.delivered_in_order(result, sent)


# COMMITTED VECTORS
def test_committed_vectors_are_current():
    committed = Path(__file__).resolve().parents[2] / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        generate.main([folder])
        fresh = Path(folder)
        names = sorted(str(path.relative_to(fresh)) for path in fresh.rglob("*.hex"))
        assert names, "the generator wrote nothing"
        _, mismatch, errors = filecmp.cmpfiles(fresh, committed, names, shallow=False)
        assert not mismatch and not errors, f"stale or missing vectors: {mismatch + errors}"


# TWO ENDS
LINE_PERIOD = 3
BYPASS_DELAY = 20
CORRECTED_DELAY = 100


class TwoEnds:
    """End X sends numbered packets to end Y. Every block reaches the far end's path B and, 80
    cycles later, its path A, unless the damage rule makes it a lost block on either."""

    def __init__(self, packets, seed=1, damage=None):
        self.ends = {"X": link.End(), "Y": link.End()}
        self.damage = damage or (lambda sender, flit, now: "")
        rng = random.Random(seed)
        self.packets = [(rng.randrange(4), [(rng.getrandbits(176) << 80) | (index << 64)
                                            for _ in range(rng.randint(3, 8))])
                        for index in range(packets)]
        self.given = 0
        self.x_resets = []
        self.wire = {name: (deque(), deque()) for name in self.ends}

    def reset(self, name, now):
        self.ends[name].reset(now)
        if name == "X":
            self.x_resets.append((now, self.given))

    def run(self, resets, last, trigger=None, stop=None):
        first = min(min(times) for times in resets.values())
        for now in range(first, last):
            for name, times in resets.items():
                if now in times:
                    self.reset(name, now)
            if trigger is not None and trigger(self, now):
                self.reset("X", now)
            sender = self.ends["X"].transmitter
            if self.given < len(self.packets) and not sender.pending:
                self.given += sender.offer(*self.packets[self.given], now)
            for name, end in self.ends.items():
                path_b, path_a = self.wire[name]
                while path_b and path_b[0][0] <= now:
                    end.merge.arrive_b(*path_b.popleft())
                while path_a and path_a[0][0] <= now:
                    end.merge.arrive_a(*path_a.popleft())
            for name, end in self.ends.items():
                slot = now % LINE_PERIOD == 0
                flit = end.cycle(now, slot)
                if slot:
                    self._line(name, flit, now)
            if stop is not None and stop(self):
                break
        return self

    def _line(self, sender, flit, now):
        damaged = self.damage(sender, flit, now)
        kind = IDLE if flit is None else DATA
        path_b, path_a = self.wire["Y" if sender == "X" else "X"]
        path_b.append((now + BYPASS_DELAY, LOST if "B" in damaged else kind, flit))
        path_a.append((now + CORRECTED_DELAY, LOST if "A" in damaged else kind, flit))

    def delivered(self):
        return [fl.field_of(flits[0], 64, 16) for flits in self.ends["Y"].merge.crossbar.delivered()]

    def exactly_once(self):
        """Packets given to X after its last reset arrive once and in order, older ones at most once."""
        mark = self.x_resets[-1][1] if self.x_resets else 0
        got = self.delivered()
        older = [index for index in got if index < mark]
        newer = [index for index in got if index >= mark]
        return older == sorted(set(older)) and newer == list(range(mark, len(self.packets)))


def is_init(flit):
    return flit is not None and fl.ht(flit) == fl.HT_CONTROL and fl.type_of(flit) == fl.TYPE_INIT


def reset_x_after_run(delay):
    """Resets X once, this many cycles after it first runs."""
    def trigger(ends, now):
        runs = [time for time, state in ends.ends["X"].start.history if state == link.RUN]
        return len(ends.x_resets) == 1 and bool(runs) and now == runs[0] + delay
    return trigger


def test_running_ends_exchange_no_init():
    # M1. With every INIT(Seen 1) answered, as tried in a scratch copy of the model, each end
    # sends 100 INITs here.
    ends = TwoEnds(0).run({"X": [0], "Y": [0]}, 12000)
    for end in ends.ends.values():
        assert end.start.running and end.transmitter.counts["inits_sent"] == 4


@pytest.mark.parametrize("delay", [50, 90])
def test_reset_end_ignores_the_answer_to_its_old_init(delay):
    # M2. X is reset while Y's answer to X's INIT is on the way, and X's first INIT after the
    # reset is lost on path A. Without the hold, as tried in a scratch copy, X runs on the old
    # answer and numbers from 0 into Y's old count, and packets 3 and 4 (delay 50) are lost.
    def damage(sender, flit, now):
        resets = ends.x_resets
        if sender == "X" and is_init(flit) and len(resets) == 2 and now >= resets[1][0]:
            if not damaged:
                damaged.append(now)
                return "A"
        return ""
    damaged = []
    ends = TwoEnds(60, damage=damage)
    ends.run({"X": [0], "Y": [0]}, 12000, trigger=reset_x_after_run(delay))
    assert damaged and ends.exactly_once()


@pytest.mark.parametrize("delay", [50, 90, 300])
def test_init_repeats_only_after_the_round_trip(delay):
    # M3. With INIT repeated every 64 cycles, as tried in a scratch copy, a restarted X runs on
    # Y's answer to an early INIT while later ones are still on path A, and Y delivers packet 3
    # twice (delay 50).
    ends = TwoEnds(60).run({"X": [0], "Y": [0]}, 12000, trigger=reset_x_after_run(delay))
    assert ends.exactly_once()


@pytest.mark.parametrize("y_reset", [-1000, -990])
def test_init_is_taken_from_path_a_only(y_reset):
    # M4. Y's INIT tick comes just after X's INIT(Seen 0) reaches Y's path B. With INIT taken
    # from path B too, as tried in a scratch copy, the link starts on that copy, its path A copy
    # then restarts R_Exp after packet 0, and Y delivers packet 0 twice.
    ends = TwoEnds(20).run({"X": [0], "Y": [y_reset]}, 8000)
    assert ends.exactly_once()


@pytest.mark.parametrize("y_reset", [-1100, -1080])
def test_numbered_packets_are_taken_only_while_running(y_reset):
    # M5. X runs on Y's INIT(Seen 1, Run 0) just after sending INIT(Seen 0). Taking packets in
    # the seen state, as tried in a scratch copy, Y accepts packet 0 from path B, restarts on
    # that INIT from path A and delivers packet 0 again.
    ends = TwoEnds(20).run({"X": [0], "Y": [y_reset]}, 8000)
    assert ends.exactly_once()
    assert ends.ends["Y"].merge.counts.dropped_not_running > 0


def all_acknowledged(ends):
    return ends.given == len(ends.packets) and not ends.ends["X"].transmitter.stored


def test_go_back_n_delivers_exactly_once_in_order():
    rng = random.Random(7)

    def damage(sender, flit, now):
        if sender == "Y":
            return "AB" if flit is not None and rng.random() < 0.3 else ""
        draw = rng.random()
        return "AB" if draw < 0.01 else "A" if draw < 0.02 else "B" if draw < 0.03 else ""
    ends = TwoEnds(120, damage=damage).run({"X": [0], "Y": [0]}, 60000, stop=all_acknowledged)
    assert all_acknowledged(ends) and ends.exactly_once()
    assert ends.ends["X"].transmitter.counts["replays"] > 0


def test_lost_last_acknowledgment_is_repeated():
    def damage(sender, flit, now):
        lose = sender == "Y" and flit is not None and fl.type_of(flit) == fl.TYPE_ACK
        return "AB" if lose and not kept else ""
    kept = []
    ends = TwoEnds(5, damage=damage).run({"X": [0], "Y": [0]}, 6000)
    assert ends.exactly_once() and ends.ends["X"].transmitter.stored
    kept.append(True)
    ends.run({"X": [6000]}, 9000, stop=all_acknowledged)
    assert all_acknowledged(ends)
