"""Reference model tests: the directed cases and the review findings."""

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rpb_model  # noqa: E402
from rpb_model import PortGroup  # noqa: E402

CASES = sorted(path for path in (ROOT / "tests" / "cases").glob("*.json")
               if "events" in json.loads(path.read_text()))


def ready_group(configuration=0, replay_timeout=rpb_model.REPLAY_TIMEOUT_RESET):
    group = PortGroup(configuration, replay_timeout)
    group.tick(rpb_model.INITIALIZATION_CYCLES)
    return group


def replayed(group, port):
    return [sequence for sequence, replay in group.egress_sequences(port) if replay]


# directed cases
def run_event(group, event):
    op = event["op"]
    port = event.get("port", 0)

    if op == "tlp":
        for _ in range(event.get("repeat", 1)):
            tlp = group.send_tlp(port, event["payload_dw"])
            assert tlp is not None, "ready low at a TLP start"
            if "expect_sequence" in event:
                assert tlp.sequence == event["expect_sequence"]
            if event.get("acknowledge"):
                assert group.dllp(port, tlp.sequence)
    elif op == "dllp":
        accepted = group.dllp(port, event["sequence"], event.get("nak", False))
        assert accepted == (event.get("expect", "accepted") == "accepted")
    elif op == "tick":
        group.tick(event["cycles"])
    elif op == "link_up":
        group.set_link_up(port, event["value"])
    elif op == "link_reset":
        group.set_link_reset(port, event["value"])
    elif op == "replay_timeout":
        group.replay_timeout = event["value"]
    elif op == "check":
        check(group, port, event)
    else:
        raise ValueError(f"unknown event {op}")


def check(group, port, event):
    state = group.ports[port]
    if "egress" in event:
        assert group.egress_sequences(port) == [tuple(entry) for entry in event["egress"]]
    if "replayed" in event:
        assert replayed(group, port) == event["replayed"]
    if "ackd_seq" in event:
        assert state.ackd_seq == event["ackd_seq"]
    if "replay_num" in event:
        assert state.replay_num == event["replay_num"]
    if "ready" in event:
        assert group.ready(port) == event["ready"]
    if "free_blocks" in event:
        assert group.free_blocks == event["free_blocks"]
    if "retrain_requests" in event:
        assert len(group.retrain_requests) == event["retrain_requests"]
    if "dllp_dropped" in event:
        assert group.dllp_dropped == event["dllp_dropped"]


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_directed_case(path):
    case = json.loads(path.read_text())
    group = ready_group(case.get("configuration", 0))
    for event in case["events"]:
        run_event(group, event)


# storage units
@pytest.mark.parametrize("configuration, length, words", [
    (0, 16, 4), (0, 17, 8), (1, 8, 2), (1, 9, 4), (2, 4, 1), (2, 6, 2),
    (3, 2, 1), (3, 4, 1), (3, 6, 2), (3, 7, 2),
])
def test_words_stored(configuration, length, words):
    assert rpb_model.words_stored(configuration, length) == words


def test_largest_tlp_blocks():
    words = rpb_model.words_stored(0, rpb_model.MAX_TLP_DW)
    assert -(-words // rpb_model.WORDS_PER_BLOCK) == rpb_model.MAX_TLP_BLOCKS


# R1: an x2 TLP ending in a half word is padded and written, so a NAK replays it whole
def test_odd_chunk_tlp_replays_whole():
    for configuration in range(4):
        group = ready_group(configuration)
        tlp = group.send_tlp(0, 5)
        group.tick(100)
        assert group.dllp(0, 4095, nak=True)
        assert replayed(group, 0) == [0]
        assert group.ports[0].egress[-1].dws == tlp.dws


# R2: new TLPs follow a replay in order
def test_new_tlps_follow_replay():
    group = ready_group(1)
    for _ in range(3):
        group.send_tlp(0, 7)
    group.dllp(0, 0, nak=True)
    group.send_tlp(0, 7)
    assert group.egress_sequences(0) == [
        (0, False), (1, False), (2, False), (1, True), (2, True), (3, False)]


# R4: DLLP window
def test_dllp_window():
    group = ready_group(0)
    for _ in range(3):
        group.send_tlp(0, 3)
    assert not group.dllp(0, 3)
    assert group.dllp_dropped == 1
    assert group.dllp(0, 1)
    assert not group.dllp(0, 0)
    assert group.dllp(0, 1, nak=True)
    assert replayed(group, 0) == [2]


# R6: consecutive ACKs ending in one block free nothing until the block is passed
def test_acks_within_one_block():
    group = ready_group(2)
    for _ in range(8):
        group.send_tlp(0, 3)
    assert group.free_blocks == 255
    for sequence in range(8):
        group.dllp(0, sequence)
        assert group.free_blocks == 255
    group.send_tlp(0, 3)
    assert group.free_blocks == 254
    group.dllp(0, 8)
    assert group.free_blocks == 255
    group.set_link_reset(0, True)
    assert group.free_blocks == 256


# R8: admission keeps a largest TLP for every start
def test_largest_tlps_fill_the_pool_without_deadlock():
    group = ready_group(3)
    taken = 0
    while group.ready(taken % 8):
        group.send_tlp(taken % 8, rpb_model.MAX_TLP_DW - 1)
        taken += 1
    assert group.free_blocks < rpb_model.MAX_TLP_BLOCKS
    assert taken == 7
    for port in range(8):
        tlps = group.ports[port].stored
        if tlps:
            group.dllp(port, tlps[-1].sequence)
    assert all(group.ready(port) for port in range(8))


def test_descriptor_window():
    group = ready_group(3)
    for _ in range(64):
        assert group.send_tlp(5, 1) is not None
    assert not group.ready(5)
    group.dllp(5, 0)
    assert group.ready(5)


# R11 and the timer
def test_timer_holds_while_link_down():
    group = ready_group(0, replay_timeout=100)
    group.send_tlp(0, 3)
    group.tick(60)
    group.set_link_up(0, False)
    group.tick(1000)
    assert replayed(group, 0) == []
    group.set_link_up(0, True)
    assert replayed(group, 0) == [0]
    group.tick(99)
    assert replayed(group, 0) == [0]
    group.tick(1)
    assert replayed(group, 0) == [0, 0]


def test_ack_resets_replay_num():
    group = ready_group(0, replay_timeout=10)
    group.send_tlp(0, 3)
    group.send_tlp(0, 3)
    group.tick(30)
    assert group.ports[0].replay_num == 3
    group.dllp(0, 0)
    assert group.ports[0].replay_num == 0
    group.tick(40)
    assert len(group.retrain_requests) == 1


def test_link_reset_restarts_sequence_numbers():
    group = ready_group(0)
    for _ in range(5):
        group.send_tlp(0, 3)
    group.set_link_reset(0, True)
    assert not group.ready(0)
    assert not group.dllp(0, 2)
    group.set_link_reset(0, False)
    assert group.send_tlp(0, 3).sequence == 0
    assert group.ports[0].ackd_seq == 4095


def test_configuration_discards_stored_tlps():
    group = ready_group(0)
    group.send_tlp(0, 100)
    group.configure(2)
    assert not group.ready(0)
    group.tick(rpb_model.INITIALIZATION_CYCLES)
    assert group.port_count == 4
    assert group.free_blocks == rpb_model.BLOCKS
    assert group.send_tlp(3, 3).sequence == 0


def test_malformed_counts():
    group = ready_group(0)
    group.send_tlp(0, 3, sequence=7)
    group.send_tlp(0, 3, length=1)
    group.send_tlp(0, 3, tag_errors=2)
    assert group.malformed == 4
    assert [tlp.sequence for tlp in group.ports[0].stored] == [0, 1, 2]
