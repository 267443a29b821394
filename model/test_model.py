"""Enid-CHE model checks."""

import sys

import enid_model as model
from enid_model import OKAY, SLVERR, EnidModel, pack_cell

MODE_E = 4
STREAM = 12


def stream_address(stream, offset):
    return model.STREAM_BASE + model.STREAM_STRIDE * stream + offset


def config_word(enable=1, mode=MODE_E, occupancy=0, first_slot=0, slot_count=1, slope=0):
    word = enable | mode << 1 | occupancy << 4 | first_slot << 8 | slot_count << 16
    return word | (slope & 0x3FF) << 22


def mode_e_model(slope=0, filter_set=0):
    block = EnidModel(columns=4)
    assert block.axi_write(stream_address(STREAM, 4), filter_set) == OKAY
    assert block.axi_write(stream_address(STREAM, 0), config_word(first_slot=3, slope=slope)) == OKAY
    return block


def stream_status(block, stream=STREAM):
    response, value = block.axi_read(stream_address(stream, 8))
    assert response == OKAY
    return {"class": value & 3, "candidate": (value >> 2) & 3, "count": (value >> 4) & 7, "ring": (value >> 8) & 3}


def unpack_estimate(word):
    return model.signed(word, 16), model.signed(word >> 16, 16)


def test_sincos_quadrants():
    assert model.SINCOS[0] == (16384, 0)
    assert model.SINCOS[256] == (0, 16384)
    assert model.SINCOS[512] == (-16384, 0)
    assert model.SINCOS[768] == (0, -16384)
    assert model.SINCOS[100] == (13395, 9434)


def test_rotation_round_trip():
    # check one rotation each way, worked by hand
    assert model.rotate(1000, -2000, 100) == (1969, -1059)
    assert model.rotate(1969, -1059, -100) == (1000, -2000)

    # check that a quarter turn is exact
    assert model.rotate(1000, -2000, 256) == (2000, 1000)

    # check that a saturated rotation does not come back
    assert model.rotate(20000, -30000, 128) == (32767, -7071)
    assert model.rotate(32767, -7071, -128) == (18169, -28169)


def test_accumulate_saturation():
    top = 2**31 - 1
    bottom = -(2**31)

    # saturate in the cycle that overflows, not at the end
    assert model.accumulate([top - 100, 300, -300]) == top - 300
    assert model.accumulate([bottom + 5, -10, 20]) == bottom + 20
    assert model.accumulate([top, top, bottom]) == -1

    # round half up after the shift
    assert model.round_result(top) == 32767
    assert model.round_result(bottom) == -32768
    assert model.round_result(1535) == 1
    assert model.round_result(1536) == 2
    assert model.round_result(-1536) == -1
    assert model.round_result(-1537) == -2


def test_tracker_needs_four_symbols():
    block = mode_e_model()

    # send four pilots a quarter turn apart, which gives candidate 3
    quarter_turns = [(8192, 0), (0, 8192), (-8192, 0), (0, -8192)]
    statuses = []
    for symbol in range(4):
        for index, (i, q) in enumerate(quarter_turns):
            carrier = 2 + 4 * (symbol % 4) + 16 * index
            first = int(index == 0)
            last = int(index == len(quarter_turns) - 1)
            word = pack_cell(i, q, STREAM, symbol, carrier, 1, 0, first, last)
            assert block.process_cell(word) is not None
        statuses.append(stream_status(block))

    print(f"  tracker states: {statuses}")
    assert [status["count"] for status in statuses] == [1, 2, 3, 4]
    assert [status["candidate"] for status in statuses] == [3, 3, 3, 3]
    assert [status["class"] for status in statuses] == [0, 0, 0, 3]


def test_slverr_rules():
    block = EnidModel(columns=4)
    legal = config_word(first_slot=40, slot_count=3)
    assert block.axi_write(stream_address(5, 0), legal) == OKAY

    # refuse unmapped addresses
    for address in (0x0010, 0x00FC, stream_address(5, 12), 0x0400, 0x1FFC):
        assert block.axi_write(address, 1) == SLVERR, hex(address)
        assert block.axi_read(address) == (SLVERR, 0), hex(address)

    # refuse writes to read-only registers
    for address in (0x0000, 0x0004, 0x0008, 0x000C, stream_address(5, 8)):
        assert block.axi_write(address, 0x3FF) == SLVERR, hex(address)
    assert block.axi_read(0x0000) == (OKAY, 0x454E_1004)

    # refuse a partial write
    assert block.axi_write(stream_address(5, 4), 0x12, strobes=0x7) == SLVERR
    assert block.axi_read(stream_address(5, 4)) == (OKAY, 0)

    # refuse illegal configurations, enabled or not
    illegal = [
        config_word(mode=5),
        config_word(mode=0, occupancy=6),
        config_word(mode=2, occupancy=4),
        config_word(mode=3, occupancy=0),
        config_word(slot_count=0),
        config_word(slot_count=6),
        config_word(first_slot=44, slot_count=5),
        config_word(enable=0, first_slot=47, slot_count=2),
    ]
    for word in illegal:
        assert block.axi_write(stream_address(5, 0), word) == SLVERR, hex(word)
        assert block.axi_read(stream_address(5, 0)) == (OKAY, legal)
    assert block.axi_write(stream_address(5, 0), config_word(first_slot=43, slot_count=5)) == OKAY
    assert block.axi_write(stream_address(5, 0), config_word(mode=3, occupancy=5)) == OKAY

    # refuse core-side accesses during a core reset
    block.begin_core_reset()
    assert block.axi_write(stream_address(5, 0), legal) == SLVERR
    assert block.axi_write(stream_address(5, 4), 1) == SLVERR
    assert block.axi_write(0x2004, 1) == SLVERR
    for address in (0x0008, 0x000C, stream_address(5, 0), stream_address(5, 8), 0x2000, 0x2004):
        assert block.axi_read(address) == (SLVERR, 0), hex(address)
    assert block.axi_read(0x0004) == (OKAY, 1)
    assert block.axi_write(0x2000, 0xABCD) == OKAY
    block.end_core_reset()

    # check that nothing refused landed
    assert block.axi_read(stream_address(5, 0)) == (OKAY, config_word(mode=3, occupancy=5))
    assert block.axi_read(stream_address(5, 4)) == (OKAY, 0)
    assert block.axi_read(0x2004) == (OKAY, 0)
    assert block.axi_read(0x0004) == (OKAY, 0)


def test_mode_e_single_coefficient():
    # filter 0 has one coefficient, 512/1024, on tap 28 (position 7, age 0)
    block = mode_e_model(slope=128)
    assert block.axi_write(0x2000 + 8 * 7, 512) == OKAY
    assert block.axi_write(0x2004 + 8 * 7, 0) == OKAY

    # the ramp at carrier 2 is 256, so the cell is (601, 1001) for a pilot of (1001, -601)
    config = model.StreamConfig(block.stream_config[STREAM])
    assert block.read_pilot(config, 27, 1) == (0, 0)
    estimate = block.process_cell(pack_cell(601, 1001, STREAM, 0, 2, 1, 0, 1, 1))
    assert block.read_pilot(config, 27, 1) == (1001, -601)

    # 500.5 rounds to 501, -300.5 to -300, and a quarter turn gives (300, 501)
    assert unpack_estimate(estimate) == (300, 501)
    assert estimate >> 32 == STREAM | 0 << 6 | 2 << 14


def test_slope_change_rotates_pilots():
    block = mode_e_model()
    config = model.StreamConfig(block.stream_config[STREAM])
    block.process_cell(pack_cell(1000, -600, STREAM, 0, 2, 1, 0, 1, 1))
    assert block.read_pilot(config, 27, 1) == (1000, -600)

    # a slope step of 128 turns the pilot at carrier 2 by -256
    assert block.axi_write(stream_address(STREAM, 0), config_word(first_slot=3, slope=128)) == OKAY
    assert block.read_pilot(config, 27, 1) == (-600, -1000)
    assert stream_status(block)["ring"] == 1

    # a new occupancy clears the stream
    assert block.axi_write(stream_address(STREAM, 0), config_word(occupancy=2, first_slot=3, slope=128)) == OKAY
    assert block.read_pilot(config, 27, 1) == (0, 0)
    assert stream_status(block)["ring"] == 0


def test_counters():
    block = mode_e_model()

    # drop a cell of a disabled stream and of stream 60
    assert block.process_cell(pack_cell(1, 1, 7, 0, 2, 1, 0, 1, 1)) is None
    assert block.process_cell(pack_cell(1, 1, 60, 0, 2, 1, 0, 1, 1)) is None

    # give a cell beyond the slot a zero estimate
    estimate = block.process_cell(pack_cell(9000, 9000, STREAM, 0, 200, 1, 0, 1, 1))
    assert unpack_estimate(estimate) == (0, 0)
    assert block.axi_read(0x0008) == (OKAY, 2)
    assert block.axi_read(0x000C) == (OKAY, 1)


def main():
    checks = [(name, check) for name, check in globals().items() if name.startswith("test_")]
    failed = 0
    for name, check in checks:
        try:
            check()
        except Exception as error:
            failed += 1
            print(f"FAIL {name} {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(checks) - failed} of {len(checks)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
