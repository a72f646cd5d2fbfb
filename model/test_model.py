import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import gqr_model as gm  # noqa: E402


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def stream_block(ctrl=1):
    """One stream (SID 5, VMID 0x101) with its CD table at guest page 0x1000, mapped to physical page 0x3001."""
    block = gm.Block()
    block.write_register(gm.REGISTERS["ST_BASE_LO"], 0x40000000)
    block.memory.write(0x40000050, 16, gm.st_entry(1, 0x101, 0x80000, 0x100000))
    block.memory.write(0x80008000, 8, gm.s2_entry(1, 0x3001))
    block.memory.write(0x03001020, 16, gm.cd_entry(1, 3))
    block.write_register(gm.register_address("QBASE_HI", 3), 0xA000)
    block.write_register(gm.register_address("QCFG", 3), (0x101 << 16) | (2 << 4) | 1)
    block.write_register(gm.REGISTERS["CTRL"], ctrl)
    return block


# descriptor addresses, worked by hand from the interface specification
def test_descriptor_addresses():
    st = gm.st_entry(1, 0x101, 0x80000, 0x100000)
    assert gm.st_address(0x40000000, 5) == 0x40000050
    assert gm.ipa_of(st, 2) == 0x1000020
    assert gm.s2_address(st, 0x1000020) == 0x80000000 + 0x1000 * 8
    assert gm.cd_address(gm.s2_entry(1, 0x3001), 0x1000020) == 0x3001020


def test_addresses_wrap_at_48_bits():
    st = gm.st_entry(1, 1, (1 << 36) - 1, (1 << 44) - 1)
    assert gm.st_address(0xFFFFFFFFFFF0, 2) == 0x10
    assert gm.ipa_of(st, 1) == 0
    assert gm.s2_address(st, 0x5000) == 0xFFFFFFFFF028
    assert gm.s2_address(st, 0x300000) == 0x800


def test_descriptor_fields():
    st = gm.st_entry(1, 0xBEEF, 0x123456789, 0xABCDEF12345, other=(1 << 128) - 1)
    assert st & 1 == 1
    assert (st >> 16) & 0xFFFF == 0xBEEF
    assert (st >> 48) & ((1 << 36) - 1) == 0x123456789
    assert st >> 84 == 0xABCDEF12345
    assert (st >> 32) & 0xFFFF == 0xFFFF
    cd = gm.cd_entry(1, 45, asid=0x1234, s1base=0xFFFFFFFFF)
    assert (cd >> 8) & 63 == 45
    assert cd >> 76 == 0xFFFFFFFFF


def test_hit_writes_and_halves():
    block = stream_block()
    first = block.message(0, 5 | (2 << 16) | (0xAB << 36))
    second = block.message(0, 5 | (2 << 16) | (0xCD << 36))
    assert first.write.address == 0xA00000000000
    assert first.write.strobe == 0x0000FFFF
    assert first.write.data == 5 | (2 << 16) | (0xAB << 36)
    assert second.write.address == 0xA00000000010
    assert second.write.strobe == 0xFFFF0000
    assert second.write.data == (5 | (2 << 16) | (0xCD << 36)) << 128
    assert block.fetch_count == 3


def test_full_queue_and_qcons():
    block = stream_block()
    outcomes = [block.message(0, 5 | (2 << 16) | (i << 36)) for i in range(6)]
    assert [o.write is not None for o in outcomes] == [True] * 4 + [False] * 2
    assert outcomes[4].cause == gm.QUEUE_FULL
    block.drain()
    assert block.read_register(gm.register_address("QSTAT", 3))[0] == 0x10002
    assert block.read_register(gm.register_address("QPROD", 3))[0] == 4
    assert block.read_register(gm.REGISTERS["ERR_LOG0"])[0] & 1 == 0
    block.write_register(gm.register_address("QCONS", 3), 1)
    assert block.message(1, 5 | (2 << 16)).write.address == 0xA00000000000
    assert block.message(1, 5 | (2 << 16)).cause == gm.QUEUE_FULL


def test_queue_checks_in_order():
    block = stream_block()
    block.write_register(gm.register_address("QCFG", 3), (0x202 << 16) | (2 << 4) | 0)
    assert block.message(0, 5 | (2 << 16)).cause == gm.QUEUE_DISABLED
    block.write_register(gm.register_address("QCFG", 3), (0x202 << 16) | (2 << 4) | 1)
    assert block.message(0, 5 | (2 << 16)).cause == gm.WRONG_VMID


def test_error_log_fields():
    block = stream_block()
    block.message(0, 9 | (7 << 16))
    block.drain()
    value, mask, err = block.read_register(gm.REGISTERS["ERR_LOG0"])
    assert (value, mask & 0xFFFF00FF, err) == (0x00090011, 0xFFFF00FF, False)
    block.message(0, 9 | (7 << 16))
    block.drain()
    assert block.read_register(gm.REGISTERS["ERR_LOG0"])[0] == 0x00090013
    assert block.read_register(gm.REGISTERS["ERR_COUNT"])[0] == 2
    block.write_register(gm.REGISTERS["ERR_LOG0"], 0)
    assert block.read_register(gm.REGISTERS["ERR_LOG0"])[0] & 3 == 0


def test_two_errors_in_one_group_leave_the_log_uncertain():
    block = stream_block()
    block.message(0, 9 | (7 << 16))
    block.message(0, 10 | (7 << 16))
    block.drain()
    value, mask, _ = block.read_register(gm.REGISTERS["ERR_LOG0"])
    assert value & 3 == 3
    assert mask & 0xFFFF0070 == 0


def test_registers_reset_and_reserved_bits():
    block = gm.Block()
    assert block.read_register(gm.REGISTERS["ID"])[0] == 0x47515203
    assert block.read_register(gm.REGISTERS["CONFIG"])[0] == 0x8008
    assert block.write_register(gm.REGISTERS["CTRL"], 0xFFFFFFFC) is False
    assert block.read_register(gm.REGISTERS["CTRL"])[0] == 0
    assert block.write_register(gm.REGISTERS["CTRL"], 0xFFFFFFFE) is False
    assert block.read_register(gm.REGISTERS["CTRL"])[0] == 2
    block.write_register(gm.REGISTERS["ST_BASE_LO"], 0xFFFFFFFF)
    block.write_register(gm.REGISTERS["ST_BASE_HI"], 0xFFFFFFFF)
    assert block.st_base == 0xFFFFFFFFFFF0
    block.write_register(gm.register_address("QBASE_LO", 63), 0xFFFFFFFF)
    assert block.read_register(gm.register_address("QBASE_LO", 63))[0] == 0xFFFFFFC0
    assert block.write_register(0x81C, 1) is True
    assert block.read_register(0x054) == (0, 0xFFFFFFFF, True)


def test_invalidation_refetches():
    block = stream_block()
    block.message(0, 5 | (2 << 16))
    assert block.fetch_count == 3
    block.message(0, 5 | (2 << 16))
    assert block.fetch_count == 3
    block.write_register(gm.REGISTERS["INV_SSID"], 2)
    block.write_register(gm.REGISTERS["INV"], (5 << 16) | 2)
    block.message(0, 5 | (2 << 16))
    assert block.fetch_count == 4
    block.write_register(gm.REGISTERS["INV"], 0)
    block.message(0, 5 | (2 << 16))
    assert block.fetch_count == 7


def test_fill_error_is_fetched_again():
    block = stream_block()
    block.fill_errors.add(0x03001020 >> 5)
    assert block.message(0, 5 | (2 << 16)).cause == gm.FILL_ERROR
    block.drain()
    block.fill_errors.clear()
    assert block.message(0, 5 | (2 << 16)).write is not None
    assert block.fetch_count == 4


# CTRL.SECURE and the protection of the writes
MESSAGE = 5 | (2 << 16)
CTRL = gm.REGISTERS["CTRL"]


def ctrl_of(block):
    value, mask, err = block.read_register(CTRL)
    assert (mask, err) == (0xFFFFFFFF, False)
    return value


def test_id_revision():
    block = gm.Block()
    value = block.read_register(gm.REGISTERS["ID"])[0]
    assert value == 0x47515203
    assert value >> 8 == 0x475152
    assert value ^ 0x47515201 == 0x2


def test_writes_are_non_secure_after_reset():
    block = stream_block()
    assert ctrl_of(block) == 1
    writes = [block.message(0, MESSAGE | (i << 36)).write for i in range(3)]
    assert [w.prot for w in writes] == [0b010] * 3


def test_secure_set_while_disabled_and_idle():
    block = stream_block(ctrl=0)
    assert block.write_register(CTRL, 2) is False
    assert ctrl_of(block) == 2
    assert block.write_register(CTRL, 3) is False
    assert ctrl_of(block) == 3
    writes = [block.message(i & 1, MESSAGE | (i << 36)).write for i in range(3)]
    assert [w.prot for w in writes] == [0b000] * 3


def test_both_bits_in_one_write_while_disabled_and_idle():
    block = stream_block(ctrl=0)
    assert block.write_register(CTRL, 3) is False
    assert ctrl_of(block) == 3
    assert block.message(0, MESSAGE).write.prot == 0b000


def test_secure_refused_while_enabled():
    block = stream_block()
    assert not block.busy()
    assert block.write_register(CTRL, 3) is True
    assert ctrl_of(block) == 1
    assert block.write_register(CTRL, 1) is False
    assert ctrl_of(block) == 1
    assert block.message(0, MESSAGE).write.prot == 0b010


def test_secure_cleared_only_while_disabled():
    block = stream_block(ctrl=3)
    assert block.write_register(CTRL, 1) is True
    assert ctrl_of(block) == 3
    assert block.message(0, MESSAGE).write.prot == 0b000
    block.drain()
    assert block.write_register(CTRL, 2) is False
    assert block.write_register(CTRL, 0) is False
    assert ctrl_of(block) == 0
    assert block.write_register(CTRL, 1) is False
    assert block.message(0, MESSAGE).write.prot == 0b010


def test_secure_refused_while_writes_are_in_flight():
    block = stream_block()
    block.message(0, MESSAGE)
    assert block.write_register(CTRL, 0) is False
    assert block.busy()
    assert block.write_register(CTRL, 2) is True
    assert ctrl_of(block) == 0
    block.drain()
    assert block.write_register(CTRL, 2) is False
    assert ctrl_of(block) == 2


def test_secure_refused_during_a_memory_test():
    block = stream_block(ctrl=0)
    assert block.write_register(gm.REGISTERS["MBIST"], 1) is False
    assert block.read_register(gm.REGISTERS["MBIST"])[0] & 3 == 1
    assert block.read_register(gm.REGISTERS["STATUS"])[:2] == (0x3, 0xFFFFFFFE)
    assert block.write_register(CTRL, 2) is True
    assert block.write_register(CTRL, 0) is False
    assert ctrl_of(block) == 0
    block.end_memory_test()
    assert block.read_register(gm.REGISTERS["MBIST"])[0] == 0x2
    assert block.write_register(CTRL, 2) is False
    assert ctrl_of(block) == 2


def test_enable_follows_a_refused_write():
    block = stream_block()
    block.message(0, MESSAGE)
    block.drain()
    assert block.write_register(CTRL, 2) is True
    assert ctrl_of(block) == 0
    assert block.write_register(CTRL, 2) is False
    assert ctrl_of(block) == 2
    assert block.write_register(CTRL, 3) is False
    assert ctrl_of(block) == 3
    assert block.message(0, MESSAGE).write.prot == 0b000
    block.drain()
    assert block.write_register(CTRL, 0) is True
    assert ctrl_of(block) == 2
    assert block.write_register(CTRL, 0) is False
    assert ctrl_of(block) == 0


def test_core_reset_clears_secure():
    block = stream_block(ctrl=3)
    block.reset()
    assert ctrl_of(block) == 0
    block.write_register(gm.REGISTERS["ST_BASE_LO"], 0x40000000)
    block.write_register(gm.register_address("QBASE_HI", 3), 0xA000)
    block.write_register(gm.register_address("QCFG", 3), (0x101 << 16) | (2 << 4) | 1)
    block.write_register(CTRL, 1)
    assert block.message(0, MESSAGE).write.prot == 0b010


def test_memory_test_refused_while_writes_are_in_flight():
    block = stream_block()
    block.message(0, MESSAGE)
    block.write_register(CTRL, 0)
    assert block.write_register(gm.REGISTERS["MBIST"], 1) is True
    block.drain()
    assert block.write_register(gm.REGISTERS["MBIST"], 1) is False
    with pytest.raises(ValueError):
        block.message(0, MESSAGE)
    assert block.write_register(gm.REGISTERS["MBIST"], 1) is True
    assert block.read_register(gm.register_address("QCFG", 3))[0] == 0
    assert not block.test_running
    assert block.read_register(gm.REGISTERS["MBIST"])[0] == 0x2

# unexpected fill responses
def seen_outside(block):
    """Everything that a response may not change: outcomes, writes, caches, queues and the counters of messages."""
    queues = [(q.widx, q.prod, q.drops, q.overflow) for q in block.queues]
    return ([(o.message, o.port, o.write, o.cause) for o in block.outcomes], list(block.writes),
            dict(block.st_cache), dict(block.cd_cache), dict(block.s2_cache), queues,
            block.msg_count, block.write_count, block.drop_count, block.fetch_count)


def log_fields(block):
    value, mask, err = block.read_register(gm.REGISTERS["ERR_LOG0"])
    assert not err
    return value, mask


@pytest.mark.parametrize("fill_id", range(gm.MISS_ENTRIES, gm.FILL_IDS))
def test_unexpected_fill_id_above_the_slots(fill_id):
    block = stream_block()
    block.unexpected_fill(fill_id)
    block.drain()
    assert log_fields(block) == (1 | (8 << 4) | (fill_id << 8), 0x0000FFFF)
    assert block.read_register(gm.REGISTERS["ERR_COUNT"])[0] == 1
    assert block.read_register(gm.REGISTERS["ERR_LOG1"]) == (0, 0xFFF00000, False)
    assert seen_outside(block) == seen_outside(stream_block())


def test_unexpected_fill_to_an_idle_slot():
    block = stream_block()
    plain = stream_block()
    for fill_id in range(gm.MISS_ENTRIES):
        block.unexpected_fill(fill_id)
        block.drain()
        assert log_fields(block)[0] & 0x3FFF == 1 | (8 << 4) | (fill_id << 8)
        block.write_register(gm.REGISTERS["ERR_LOG0"], 0)
    assert block.read_register(gm.REGISTERS["ERR_COUNT"])[0] == gm.MISS_ENTRIES
    for data in (5 | (2 << 16), 5 | (2 << 16) | (1 << 36)):
        block.message(0, data)
        plain.message(0, data)
    block.drain()
    plain.drain()
    assert seen_outside(block) == seen_outside(plain)


def test_second_response_after_the_first_was_taken():
    block = stream_block()
    plain = stream_block()
    for target in (block, plain):
        target.message(0, 5 | (2 << 16))
    block.unexpected_fill(0)
    for target in (block, plain):
        target.message(0, 5 | (2 << 16) | (7 << 36))
        target.drain()
    assert seen_outside(block) == seen_outside(plain)
    assert block.fetch_count == 3
    assert [w.address for w in block.writes] == [0xA00000000000, 0xA00000000010]
    assert log_fields(block)[0] & 0x3FFF == 0x0081
    assert block.read_register(gm.register_address("QPROD", 3))[0] == 2


def test_unexpected_fill_among_misses():
    def misses(block, strays):
        block.memory.write(0x40000060, 16, gm.st_entry(1, 0x101, 0x80000, 0x100000))
        block.memory.write(0x03001030, 16, gm.cd_entry(1, 3))
        block.memory.write(0x03001040, 16, gm.cd_entry(1, 3))
        stray = iter(strays)
        for sid, ssid in ((5, 2), (6, 3), (5, 4), (6, 2)):
            block.message(0, sid | (ssid << 16) | (ssid << 36))
            fill_id = next(stray, None)
            if fill_id is not None:
                block.unexpected_fill(fill_id)
        block.drain()

    block = stream_block()
    plain = stream_block()
    misses(block, [3, 8, 31])
    misses(plain, [])
    assert seen_outside(block) == seen_outside(plain)
    assert [w.message & ((1 << 36) - 1) for w in block.writes] == [5 | (2 << 16), 6 | (3 << 16), 5 | (4 << 16),
                                                                   6 | (2 << 16)]
    assert block.fetch_count == 7
    assert block.read_register(gm.REGISTERS["ERR_COUNT"])[0] == 3
    value, mask = log_fields(block)
    assert value & 3 == 3
    assert mask & 0xFFFF3FF0 == 0
    assert plain.read_register(gm.REGISTERS["ERR_COUNT"])[0] == 0


def test_unexpected_fill_with_other_errors_in_one_group():
    block = stream_block()
    block.write_errors.add(0xA00000000000)
    block.message(0, 9 | (7 << 16))
    block.message(0, 5 | (2 << 16))
    block.unexpected_fill(12)
    block.drain()
    assert block.read_register(gm.REGISTERS["ERR_COUNT"])[0] == 3
    assert block.read_register(gm.REGISTERS["DROP_COUNT"])[0] == 1
    assert block.read_register(gm.REGISTERS["WRITE_COUNT"])[0] == 1
    value, mask = log_fields(block)
    assert value & 3 == 3
    assert mask & 0xFFFF3FF0 == 0
    assert block.read_register(gm.REGISTERS["ERR_LOG1"]) == (0, 0xFFF00000, False)


def test_unexpected_fill_while_the_log_holds_an_error():
    block = stream_block()
    block.message(0, 9 | (7 << 16))
    block.drain()
    block.unexpected_fill(20)
    block.drain()
    assert log_fields(block) == (0x00090013, 0xFFFFC0FF)
    assert block.read_register(gm.REGISTERS["ERR_COUNT"])[0] == 2


def test_cause_field_after_an_unexpected_fill():
    block = stream_block()
    block.unexpected_fill(9)
    block.drain()
    block.write_register(gm.REGISTERS["ERR_LOG0"], 0)
    assert log_fields(block) == (0, 0x0000C00F)
    block.message(0, 9 | (7 << 16))
    block.drain()
    assert log_fields(block) == (0x00090011, 0xFFFFC0FF)
    block.write_register(gm.REGISTERS["ERR_LOG0"], 0)
    assert log_fields(block) == (0, 0x0000C08F)
    block.unexpected_fill(9)
    block.drain()
    block.reset()
    assert log_fields(block) == (0, 0x0000C08F)


def test_unexpected_fill_id_outside_the_port():
    block = stream_block()
    for fill_id in (-1, gm.FILL_IDS):
        with pytest.raises(ValueError):
            block.unexpected_fill(fill_id)
    assert not block.busy()


# the directed cases against their hand-computed expectations
@pytest.mark.parametrize("case", gen_cases.load_cases(), ids=lambda case: case["name"])
def test_case_expectations(case):
    run = gen_cases.CaseRun(0, case).run()
    expect = case.get("expect", {})
    if "writes" in expect:
        got = [(w.queue, w.address) for w in run.block.writes]
        assert got == [(number(w["queue"]), number(w["address"])) for w in expect["writes"]]
    if "drops" in expect:
        counted = {}
        for outcome in run.block.outcomes:
            if outcome.write is None:
                counted[str(outcome.cause)] = counted.get(str(outcome.cause), 0) + 1
        assert counted == expect["drops"]


def test_generated_include_is_current():
    assert gen_cases.OUTPUT.read_text() == gen_cases.render(gen_cases.run_cases())


def test_generator_refuses_a_free_order():
    case = {
        "name": "both_ports",
        "st_base": "0x40000000",
        "memory": {"streams": [{"sid": 5, "vmid": "0x101", "s2base": "0x80000", "cdptr": "0x100000"}],
                   "stage2": [{"sid": 5, "ssid": 0, "ppn": "0x3001"}], "cds": [{"sid": 5, "ssid": 2, "queue": 3}]},
        "queues": [{"queue": 3, "base": "0xA00000000000", "vmid": "0x101"}],
        "steps": [{"messages": [{"port": "cmd", "sid": 5, "ssid": 2}, {"port": "prq", "sid": 5, "ssid": 2}]},
                  {"drain": True}],
    }
    with pytest.raises(gen_cases.CaseError):
        gen_cases.CaseRun(0, case).run()


def test_generator_refuses_a_register_write_in_flight():
    case = {
        "name": "write_in_flight",
        "steps": [{"message": {"port": "cmd", "sid": 1, "ssid": 0}}, {"write": "CTRL", "value": 0}],
    }
    with pytest.raises(gen_cases.CaseError):
        gen_cases.CaseRun(0, case).run()
