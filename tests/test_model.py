# Directed cases for the reference model
import json
import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODEL_DIR = pathlib.Path(os.environ.get("GAETA_SER_MODEL_DIR", ROOT / "model"))
sys.path.insert(0, str(MODEL_DIR))

import gaeta_ser_model as model  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def expected_bytes(spec):
    # A segment is a hex string or [count, hex string]
    segments = spec if isinstance(spec, list) else [spec]
    data = bytearray()
    for segment in segments:
        count, text = (1, segment) if isinstance(segment, str) else segment
        data += bytes.fromhex(text) * count
    return bytes(data)


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case, registers, beats = model.load_case(path)
    serializer = model.Serializer(registers)
    records = serializer.run(beats)

    expected = case["records"]
    assert len(records) == len(expected), [record.data.hex() for record in records]
    for index, (record, want) in enumerate(zip(records, expected)):
        data = expected_bytes(want["hex"])
        cause = want.get("cut")
        assert record.data.hex() == data.hex(), f"record {index}"
        assert record.cut == (cause is not None), f"record {index}"
        assert record.cause == cause, f"record {index}"

    causes = {want["cut"] for want in expected if "cut" in want}
    status = sum(1 << model.CAUSES.index(cause) for cause in causes)
    assert serializer.status == status

    counters = serializer.counters
    assert counters.beats_in == len(beats)
    assert counters.records == len(expected)
    assert counters.errors == len([want for want in expected if "cut" in want])
    assert counters.bytes_out == sum(len(expected_bytes(want["hex"])) for want in expected)


def test_case_files_have_titles():
    names = {path.name for path in CASES}
    for name in names:
        with open(ROOT / "tests" / "cases" / name) as handle:
            case = json.load(handle)
        assert case.get("title"), name


@pytest.mark.parametrize(
    "value, encoded",
    [
        (0, "00"),
        (1, "01"),
        (127, "7f"),
        (128, "8001"),
        (150, "9601"),
        (16383, "ff7f"),
        (16384, "808001"),
        ((1 << 64) - 1, "ffffffffffffffffff01"),
    ],
)
def test_varint(value, encoded):
    assert model.varint(value).hex() == encoded


@pytest.mark.parametrize(
    "signed, encoded",
    [
        (0, 0),
        (-1, 1),
        (1, 2),
        (-2, 3),
        (2147483647, 4294967294),
        (-2147483648, 4294967295),
        (-(1 << 63), (1 << 64) - 1),
    ],
)
def test_zigzag(signed, encoded):
    assert model.zigzag(signed & model.MASK64) == encoded


def test_descriptor_reset_value():
    descriptor = model.Descriptor.from_register(model.DESC_RESET)
    assert descriptor.field_number == 0
    assert descriptor.wire_type == 7
    assert descriptor.depth == 0


def test_lane_from_tuser():
    tuser = (1 << 15) | (17 << 10) | (16 << 5) | 31
    lane = model.Lane.from_tuser(tuser, -1)
    assert lane.valid and lane.column == 31
    assert lane.rep == 16 and lane.definition == 17
    assert lane.value == model.MASK64


def test_descriptor_write_between_beats():
    registers = [model.DESC_RESET] * 32
    serializer = model.Serializer(registers)
    lane = model.Lane(valid=True, column=4, rep=0, definition=1, value=5)
    first = serializer.push(model.Beat(lanes=[lane], last=True))
    serializer.write_descriptor(4, (0 << 12) | 9)
    second = serializer.push(model.Beat(lanes=[lane], last=True))
    assert first[0].cut and first[0].cause == "wire_type"
    assert second[0].data.hex() == "4805"
