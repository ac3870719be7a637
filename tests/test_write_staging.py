"""Write staging model: nine slots hold the reversed lane order in steady cadence."""

import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import write_staging  # noqa: E402
from write_staging import SteadyCadence, TlpLengths  # noqa: E402

SLOTS = 9


def worst_steady(order):
    rng = random.Random(f"test-steady-{order}")
    return write_staging.search(SteadyCadence(), order, 3, 400, rng)


def test_reversed_order_fits_the_slots():
    assert worst_steady("reversed") <= SLOTS


# The same search must overflow eight slots with the old order, or it is too
# weak to show anything about the reversed one.
def test_old_order_exceeds_eight():
    assert worst_steady("old") > 8


# 16 DW TLPs back to back write a word every second cycle, like SteadyCadence
def test_sixteen_dw_tlps_match_steady_cadence():
    port = (3, 5, [(16, {})] * 16)
    first_word, cycles = TlpLengths(16, 16).writes(port)
    assert first_word == 3
    assert cycles == list(range(6, write_staging.HORIZON, 2))


@pytest.mark.parametrize("port, order, bank", [
    (1, "old", 0b110), (5, "old", 0b110), (5, "reversed", 0b100), (4, "reversed", 0b111),
])
def test_bank_of(port, order, bank):
    assert write_staging.bank_of(0b101, port, order) == bank
