# ----------------------------------------------------------------------------
# test_link_errors.py  Single-bit line errors on the checked links
# ----------------------------------------------------------------------------
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

from smt.link import (  # noqa: E402
    K_COMMA, K_EOF, K_SOF, VALID_CONTROL, Encoder, FrameReceiver, crc16, decode_lane, decode_step, encode_lane,
    framed, receive_timing, timing_character, with_crc,
)

IDLE = (K_COMMA, True)


def running_disparity(characters):
    encoder = Encoder()
    for byte, control in characters:
        encoder.encode(byte, control)
    return encoder.positive


# ---- timing link ----------------------------------------------------------------
TIMING = {"idle": IDLE}
TIMING.update({command: (timing_character(command), False) for command in range(1, 8)})

# Release 1.0 sent the command in bits 2:0 with bits 7:3 zero, and its
# receiver took bits 2:0 of every good data character.
TIMING_10 = {"idle": IDLE}
TIMING_10.update({command: (command, False) for command in range(1, 8)})


def receive_timing_10(character):
    byte, control, error = character
    if error or (control and byte != K_COMMA):
        return "violation"
    if control:
        return "idle"
    return byte & 7 or "idle"


def timing_counterexamples(sent, receive):
    """Single-bit errors after which a character is taken as another one.

    Every character is hit at both running disparities, and every pair of
    characters that can follow it is sent behind it, so that the disparity
    error the hit leaves lands on each of them. A hit character may come out
    as a violation, as an invalid character or as sent, and every other one
    as sent or as a violation.
    """
    found, disparities = [], set()
    for target in sent:
        for lead in (2, 3):
            for following in itertools.product(sent, repeat=2):
                names = ["idle"] * lead + [target] + list(following) + ["idle"] * 2
                characters = [sent[name] for name in names]
                disparities.add((target, running_disparity(characters[:lead])))
                symbols = encode_lane(characters)
                for bit in range(10):
                    hit = list(symbols)
                    hit[lead] ^= 1 << bit
                    for index, outcome in enumerate(receive(character) for character in decode_lane(hit)):
                        allowed = ("violation", "invalid", names[index])
                        if outcome not in allowed:
                            found.append((target, bit, names[lead:], index - lead, outcome))
    assert len(disparities) == 2 * len(sent)
    return found


def test_timing_single_errors_never_give_another_command():
    assert timing_counterexamples(TIMING, receive_timing) == []


def test_timing_enumeration_fails_on_release_10_encoding():
    # An idle turned into D.28.5 or D.3.2 was an event-counter reset or a
    # BCR with an accept. A hit command of release 1.0 always shows a
    # disparity error in its own character, because its bits 7:5 of zero
    # give an unbalanced 3b/4b sub-block.
    found = timing_counterexamples(TIMING_10, receive_timing_10)
    assert {(item[0], item[3], item[4]) for item in found} == {("idle", 0, 3), ("idle", 0, 4)}
    assert receive_timing_10((0xBC, False, None)) == 4
    assert receive_timing_10((0x43, False, None)) == 3


def test_accept_hit_of_release_11_is_invalid():
    # D.2.2 turned into D.5.2 is counted as invalid, and its bits 2:0 would
    # have read as a BCR with an event-counter reset at a release 1.0 receiver.
    symbols = encode_lane([IDLE, IDLE, TIMING[2], IDLE])
    hit = list(symbols)
    hit[2] ^= 1 << 3
    characters = decode_lane(hit)
    assert characters[2] == (0x45, False, None)
    assert [receive_timing(character) for character in characters] == ["idle", "idle", "invalid", "violation"]
    assert receive_timing_10(characters[2]) == 5


def test_timing_characters():
    assert [timing_character(command) for command in (1, 2, 4, 3)] == [0x21, 0x42, 0x84, 0x63]
    outcomes = {byte: receive_timing((byte, False, None)) for byte in range(256)}
    assert {byte: outcome for byte, outcome in outcomes.items() if outcome != "invalid"} == {
        0x21: 1, 0x42: 2, 0x63: 3, 0x84: 4, 0xA5: 5, 0xC6: 6, 0xE7: 7}
    assert receive_timing((0xBC, True, None)) == "idle"
    assert receive_timing((0xFB, True, None)) == "violation"
    assert receive_timing((0x42, False, "disparity")) == "violation"


# ---- seed and candidate frames ----------------------------------------------------
def frame_streams(data_characters, seed, positions=None):
    """Streams of idles, one frame and idles, with the index of the frame's SOF.

    Every data and CRC position holds every byte value at both running
    disparities, and the SOF, the EOF and the idles on either side of the
    frame are seen at both.
    """
    rng = random.Random(seed)
    streams = []
    wanted = [(position, value, positive) for position in positions or range(1, data_characters + 3)
              for value in range(256) for positive in (False, True)]
    if positions is None:
        wanted += [(position, None, positive) for position in (0, data_characters + 3)
                   for positive in (False, True)]
    for position, value, positive in wanted:
        while True:
            data = [rng.randrange(256) for _ in range(data_characters)]
            if value is not None and position <= data_characters:
                data[position - 1] = value
            characters = framed(data)
            if value is not None and characters[position][0] != value:
                continue
            lead = rng.choice((2, 3))
            stream = [IDLE] * lead + characters + [IDLE] * 2
            if running_disparity(stream[:lead + position]) == positive:
                streams.append((stream, lead, data, lead + position))
                break
    return streams


def frame_counterexamples(data_characters, seed=11, receiver=FrameReceiver, positions=None):
    """Single-bit errors after which a frame is received other than as sent.

    Returns the counterexamples and the count of each outcome of a hit
    inside the frame.
    """
    found, outcomes = [], {}
    for stream, lead, data, target in frame_streams(data_characters, seed, positions):
        symbols = encode_lane(stream)
        last = lead + data_characters + 3
        sides = (lead - 1, last + 1) if target in (lead, last) else ()
        for index in (target,) + sides:
            for bit in range(10):
                hit = list(symbols)
                hit[index] ^= 1 << bit
                events = [event for event in map(receiver(data_characters).feed, decode_lane(hit)) if event]
                inside = lead <= index <= last
                if inside:
                    kind = events[0][0] if events else "none"
                    outcomes[kind] = outcomes.get(kind, 0) + 1
                received = [event[1] for event in events if event[0] == "received"]
                if received not in ([[]] if inside else [[], [data]]):
                    found.append((index - lead, bit, data, events))
    return found, outcomes


def test_seed_frame_single_errors_never_give_another_frame():
    found, outcomes = frame_counterexamples(14)
    assert found == []
    assert outcomes["malformed"] > 0 and "received" not in outcomes and "crc" not in outcomes


def test_candidate_frame_single_errors_never_give_another_frame():
    found, outcomes = frame_counterexamples(8)
    assert found == []
    assert "received" not in outcomes and "crc" not in outcomes


class Lenient(FrameReceiver):
    """A receiver that neither checks the CRC nor sees disparity errors."""

    def feed(self, character):
        byte, control, error = character
        event = super().feed((byte, control, None if error == "disparity" else error))
        if event and event[0] == "crc":
            return ("received", event[1])
        return event


def test_frame_enumeration_fails_without_checks():
    found, _ = frame_counterexamples(14, receiver=Lenient, positions=(3,))
    assert any(events and events[0][0] == "received" for _, _, _, events in found)


# ---- CRC --------------------------------------------------------------------------------
def test_crc_check_value():
    assert crc16(b"123456789") == 0x29B1
    assert crc16(with_crc(list(range(14)))) == 0


def test_crc_detects_every_error_in_one_character():
    for length in (14, 8):
        for position in range(length + 2):
            for pattern in range(1, 256):
                error = [0] * (length + 2)
                error[position] = pattern
                assert crc16(error, 0) != 0, (length, position, pattern)


def test_crc_catches_disparity_keeping_substitution():
    # Two bit errors in one sub-block that keep its weight give another
    # valid data character with no disparity error, which only the CRC sees.
    stream = [IDLE] * 2 + framed([0x5A] * 14) + [IDLE] * 2
    symbols = encode_lane(stream)
    caught = 0
    for first, second in itertools.combinations(range(6), 2):
        hit = list(symbols)
        hit[6] ^= (1 << first) | (1 << second)
        characters = decode_lane(hit)
        if any(error for _, _, error in characters) or characters[6][1]:
            continue
        receiver = FrameReceiver(14)
        events = [event for event in map(receiver.feed, characters) if event]
        assert [event[0] for event in events] == ["crc"]
        caught += 1
    assert caught


def test_decoder_flags_disparity_error_of_wrong_weight():
    # K28.5 at negative disparity turned into D.28.5 leaves the receiver
    # negative while the transmitter went positive.
    symbols = encode_lane([IDLE, IDLE, (0x00, False)])
    hit = list(symbols)
    hit[0] ^= 1 << 5
    characters = decode_lane(hit)
    assert characters[0] == (0xBC, False, None)
    assert characters[1][2] == "disparity"
    assert decode_step(symbols[0], False)[0] == (K_COMMA, True, None)
    assert decode_lane([Encoder().encode(K_SOF, True)]) == [(K_SOF, True, None)]


def test_decoder_round_trip():
    for positive in (False, True):
        for control in (False, True):
            for byte in range(256):
                if control and byte not in VALID_CONTROL:
                    continue
                encoder = Encoder()
                encoder.positive = positive
                symbol = encoder.encode(byte, control)
                assert decode_step(symbol, positive) == ((byte, control, None), encoder.positive)
                assert decode_step(symbol, not positive)[0][2] in (None, "disparity")
