# ----------------------------------------------------------------------------
# test_regproto.py  Replay of the register protocol cases
# ----------------------------------------------------------------------------
import os
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import regproto  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "regproto")
NONCE = 0x3C5A
BOARD_IP = "10.0.0.2"


class CaseError(Exception):
    pass


def number(text):
    return int(text, 0)


def session_value(board, token):
    if not token.startswith("S"):
        raise CaseError("session must be written S<k>: %r" % token)
    index = int(token[1:])
    return 0 if index == 0 else board._session_value(index)


# ============================================================================
# Replay
# ============================================================================

def replay(lines, name="case"):
    board = regproto.Board(NONCE)
    hosts = {}
    pending = []
    now = 0.0
    steps = 0

    for number_of_line, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        where = "%s:%d" % (name, number_of_line)
        verb, args = line[0], line[1:]
        steps += 1

        if verb == "host":
            if len(args) != 3:
                raise CaseError("%s: host NAME ADDRESS PORT" % where)
            if args[1] == BOARD_IP:
                raise CaseError("%s: host address equals the board's" % where)
            hosts[args[0]] = (args[1], number(args[2]))

        elif verb == "send":
            if len(args) < 4 or args[0] not in hosts or args[1] not in regproto.OPCODES:
                raise CaseError("%s: send HOST OPCODE ID SESSION ..." % where)
            host, opcode = args[0], args[1]
            packet_id = number(args[2])
            session = session_value(board, args[3])
            values = [number(value) for value in args[4:]]
            if opcode == "read":
                if len(values) != 2:
                    raise CaseError("%s: read takes ADDRESS COUNT" % where)
                payload = regproto.encode_request(opcode, packet_id, session, values[0], count=values[1])
            elif opcode in ("write", "table"):
                if len(values) < 1:
                    raise CaseError("%s: %s takes ADDRESS WORD..." % (where, opcode))
                payload = regproto.encode_request(opcode, packet_id, session, values[0], values[1:])
            elif opcode == "reset":
                if len(values) != 1:
                    raise CaseError("%s: reset takes MASK" % where)
                payload = regproto.encode_request(opcode, packet_id, session, values[0], count=0)
            else:
                if values:
                    raise CaseError("%s: query takes no arguments" % where)
                payload = regproto.encode_request(opcode, packet_id, session)
            for destination, response in board.receive(hosts[host], payload, now):
                if destination != hosts[host]:
                    raise AssertionError("%s: response sent to %s" % (where, destination))
                pending.append((host, response))

        elif verb == "expect":
            if len(args) < 6 or args[0] not in hosts:
                raise CaseError("%s: expect HOST OPCODE STATUS ID ECHO BOARD [WORD...]" % where)
            if not pending:
                raise AssertionError("%s: no response, expected %s" % (where, " ".join(args)))
            host, payload = pending.pop(0)
            got = regproto.decode_response(payload)
            want = {
                "opcode": args[1],
                "status": args[2],
                "id": number(args[3]),
                "echo": session_value(board, args[4]),
                "board": session_value(board, args[5]),
                "words": [number(value) for value in args[6:]],
            }
            got_host = {"host": host}
            got_host.update(got)
            want_host = {"host": args[0]}
            want_host.update(want)
            if got_host != want_host:
                raise AssertionError("%s: got %s, expected %s" % (where, got_host, want_host))

        elif verb == "quiet":
            if pending:
                raise AssertionError("%s: unexpected response %s"
                                     % (where, regproto.decode_response(pending[0][1])))

        elif verb == "cycles":
            now += number(args[0]) * regproto.CYCLE_MS

        elif verb == "wait":
            now += number(args[0])

        elif verb == "reset":
            board.system_reset(now)

        elif verb == "hold":
            board.hold(args[0], now)

        elif verb == "release":
            board.release(args[0], now)

        else:
            raise CaseError("%s: unknown line %r" % (where, raw.rstrip()))

    if pending:
        raise AssertionError("%s: %d responses left unchecked" % (name, len(pending)))
    if steps == 0:
        raise CaseError("%s: no steps" % name)
    return board


def case_files():
    names = sorted(name for name in os.listdir(CASES) if name.endswith(".txt"))
    if not names:
        raise CaseError("no cases in %s" % CASES)
    return names


def read_case(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read().splitlines()


# ============================================================================
# Tests
# ============================================================================

@pytest.mark.parametrize("name", case_files())
def test_case(name):
    replay(read_case(name), name)


def test_case_count():
    assert len(case_files()) >= 9


# ---- the harness rejects what it cannot check --------------------------------
def test_wrong_word_fails():
    lines = read_case("duplicate_in_flight.txt")
    changed = [line.replace("expect A table ok", "expect A table stale", 1) for line in lines]
    assert changed != lines
    with pytest.raises(AssertionError):
        replay(changed)


def test_unchecked_response_fails():
    lines = [line for line in read_case("duplicate_in_flight.txt") if not line.startswith("expect")]
    with pytest.raises(AssertionError):
        replay(lines)


def test_unknown_line_fails():
    with pytest.raises(CaseError):
        replay(["host A 10.0.0.10 50001", "sned A query 1 S0"])


def test_empty_case_fails():
    with pytest.raises(CaseError):
        replay(["# nothing"])


# ---- register map --------------------------------------------------------------
def test_live_register_has_no_reference():
    with pytest.raises(regproto.Undecided):
        replay(["host A 10.0.0.10 50001", "send A read 1 S1 0x0001 1"])
    with pytest.raises(regproto.Undecided):
        replay(["host A 10.0.0.10 50001", "send A read 1 S1 0x0004 1"])


def test_version_reads_one_two():
    lines = ["host A 10.0.0.10 50001", "send A query 1 S0", "expect A query ok 1 S0 S1",
             "send A read 2 S1 0x0006 1", "expect A read ok 2 S1 S1 0x10002",
             "send A write 3 S1 0x0006 0x20000", "expect A write bad_address 3 S1 S1"]
    replay(lines)
    with pytest.raises(AssertionError):
        replay([line.replace("0x10002", "0x10001") for line in lines])


def test_engine_access_right_after_reset_request_is_undecided():
    lines = ["host A 10.0.0.10 50001", "send A reset 1 S1 0x01", "cycles 100", "send A read 2 S1 0x1000 1"]
    with pytest.raises(regproto.Undecided):
        replay(lines)


def test_tables_start_from_committed_defaults():
    board = regproto.Board()
    assert board.tables[0x1000] == 0x100
    assert board.tables[0x3000 + 0x400 + 1] == 0x004
    assert board.tables[0x5000] == 0x2C3
    assert board.registers[regproto.ADDRESSES["ROAD_Y0"]] == 0x190C9


def test_staged_entry_changes_on_last_word():
    board = regproto.Board()
    source = ("10.0.0.10", 50001)
    before = board.tables[0x1802]
    board.receive(source, regproto.encode_request("write", 1, board.session, 0x1802, [0x12345]))
    assert board.tables[0x1802] == before
    board.receive(source, regproto.encode_request("write", 2, board.session, 0x1803, [0x1FFFF]))
    assert (board.tables[0x1802], board.tables[0x1803]) == (0x12345, 0x1FFFF)
