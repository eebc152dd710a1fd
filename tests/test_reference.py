import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import rpe_reference as ref  # noqa: E402
import generate_cases  # noqa: E402


def empty_maps():
    return {"e": [0] * ref.MAP_WORDS, "w": [0] * ref.MAP_WORDS}


def set_entry(maps, port, address, lane, entry):
    word = maps[port][address] & ~(0xFFFF << (16 * lane))
    maps[port][address] = word | (entry << (16 * lane))


def test_pacer_first_cycles():
    # sums 25, 50, 39, 28, 53, 42, 31, 56, 45, 34, 59, 48, 37, 26: the 50 is
    # the first that reaches 36 and is not paced
    assert ref.pacer_sequence(25, 36, 14) == [0, 0, 1, 0, 1, 1, 0, 1, 1, 0, 1, 1, 1, 0]


def test_pacer_rate_and_stop():
    paced = ref.pacer_sequence(25, 36, 36 * 20)
    assert sum(paced[36:72]) == 25
    assert sum(paced[360:720]) == 250
    assert ref.pacer_sequence(0, 36, 100) == [0] * 100
    assert ref.pacer_sequence(37, 36, 100) == [0] * 100
    assert ref.pacer_sequence(36, 36, 5) == [0, 1, 1, 1, 1]


def test_calendar_positions():
    positions = ref.calendar_positions([0, 1, 1, 0, 1] + [1] * 9)
    assert positions == [None, 0, 1, None, 2, 3, 4, 5, 6, 7, 8, 9, 0, 1]


def test_map_address():
    assert ref.map_address(ref.CALENDAR_A, ref.VARIANT_NORMAL, 0) == 0
    assert ref.map_address(ref.CALENDAR_A, ref.VARIANT_STEERED, 9) == 29
    assert ref.map_address(ref.CALENDAR_B, ref.VARIANT_WRAPPED, 7) == 47
    assert ref.map_address(ref.CALENDAR_B, ref.VARIANT_STEERED, 3) == 53


def test_entry_layout():
    word = ref.make_word([
        ref.make_entry(ref.SOURCE_THROUGH, 2, 0, 0x7FF),
        ref.make_entry(ref.SOURCE_ADD, 3, 1),
        ref.make_entry(ref.SOURCE_LOOPBACK, 1, 0),
        ref.make_entry(ref.SOURCE_IDLE, 0, 1),
    ])
    assert word == 0x0010_0007_001E_FFE9
    assert ref.entry_of(word, 0) == (1, 2, 0)
    assert ref.entry_of(word, 1) == (2, 3, 1)
    assert ref.entry_of(word, 2) == (3, 1, 0)
    assert ref.entry_of(word, 3) == (0, 0, 1)


def test_splice_lanes():
    own = ref.make_word([
        ref.make_entry(ref.SOURCE_THROUGH, 2),
        ref.make_entry(ref.SOURCE_ADD, 3),
        ref.make_entry(ref.SOURCE_LOOPBACK, 1),
        ref.make_entry(ref.SOURCE_LOOPBACK, 3),
    ])
    far = ref.make_word([
        ref.make_entry(ref.SOURCE_ADD, 0),
        ref.make_entry(ref.SOURCE_THROUGH, 0),
        ref.make_entry(ref.SOURCE_IDLE),
        ref.make_entry(ref.SOURCE_LOOPBACK, 1),
    ])
    received_far = ["f0", "f1", "f2", "f3"]
    received_own = ["o0", "o1", "o2", "o3"]
    add_own = ["a0", "a1", "a2", "a3"]
    add_far = ["b0", "b1", "b2", "b3"]
    blocks = ref.splice_cycle(own, far, received_far, received_own, add_own, add_far)
    # lane 2 loops the far port's lane 1, which is its through source, our own
    # received lane 0; lane 3 loops a loopback entry, which is idle
    assert blocks == ["f2", "a3", "o0", ref.IDLE_BLOCK]
    blocks = ref.splice_cycle(own, far, [None] * 4, [None, "o1", "o2", "o3"], None, add_far)
    assert blocks == [ref.IDLE_BLOCK] * 4


def test_drop_mask():
    word = ref.make_word([ref.make_entry(ref.SOURCE_IDLE, 0, drop) for drop in (0, 1, 0, 1)])
    assert ref.drop_mask(word) == 0b1010
    assert ref.drop_mask(word, (1, 0, 1, 1)) == 0b1000


def test_add_skid_positions():
    skid = ref.AddSkid(4)
    skid.push(3, "w0")
    skid.push(12, "w1")
    skid.push(4, "w2")
    skid.push(4, "w3")
    assert not skid.ready()
    used = [skid.paced(position % 10) for position in range(2, 36)]
    # w0 at 3, w1 dropped at 4 in the same calendar, w2 and w3 at the next two 4s
    expected = [None] * 34
    expected[3 - 2] = "w0"
    expected[14 - 2] = "w2"
    expected[24 - 2] = "w3"
    assert used == expected
    assert skid.discards == 1


def test_bip8():
    assert ref.bip8([ref.IDLE_BLOCK] * 40) == 0x00
    blocks = [(0b01 << 64) | 0x0102030405060708] + [ref.IDLE_BLOCK] * 39
    assert ref.bip8(blocks) == 0x16
    # the sync header is not covered
    assert ref.bip8([(0b11 << 64) | 0x80] + [0] * 39) == 0x80


def test_overhead_word():
    assert ref.overhead_word(0x5A, ref.APS_SF, 3, 1) == 0x01B35A
    fields = ref.overhead_fields(0x01B35A)
    assert fields == {"bip": 0x5A, "request": 0xB, "node": 3, "switched": 1, "reserved": 0}
    assert ref.received_request(0x3) == ref.APS_NR
    assert ref.received_request(0x6) == ref.APS_WTR


def test_block_identity():
    block = ref.traffic_block(ref.KIND_ADD_W, 0x12345, 13, 2)
    assert block >> 64 == 0b01
    assert ref.block_identity(block) == (ref.KIND_ADD_W, 0x12345, 13, 2)
    assert ref.block_identity(block ^ 1) is None
    assert ref.block_identity(ref.IDLE_BLOCK) is None


def two_node_maps():
    # client x is added at a for position 3 and dropped at b, client y the
    # other way at position 5; the wrapped variants loop and drop them after
    # the span from a's east port to b's west port fails
    a = empty_maps()
    b = empty_maps()
    set_entry(a, "e", 3, 2, ref.make_entry(ref.SOURCE_ADD, 1))
    set_entry(b, "w", 3, 2, ref.make_entry(ref.SOURCE_IDLE, 0, 1))
    set_entry(a, "w", 13, 2, ref.make_entry(ref.SOURCE_LOOPBACK, 2))
    set_entry(b, "e", 13, 2, ref.make_entry(ref.SOURCE_IDLE, 0, 1))
    set_entry(b, "w", 5, 1, ref.make_entry(ref.SOURCE_ADD, 0))
    set_entry(a, "e", 5, 1, ref.make_entry(ref.SOURCE_IDLE, 0, 1))
    set_entry(b, "e", 15, 1, ref.make_entry(ref.SOURCE_LOOPBACK, 1))
    set_entry(a, "w", 15, 1, ref.make_entry(ref.SOURCE_IDLE, 0, 1))
    return a, b


def test_two_node_normal():
    a_maps, b_maps = two_node_maps()
    a = ref.Node(a_maps)
    b = ref.Node(b_maps)
    client_x = ref.add_word("e", 7, 3)
    client_y = ref.add_word("w", 9, 5)
    quiet = {"e": ref.idle_calendar(), "w": ref.idle_calendar()}
    sent_a, _ = a.calendar_out(quiet, {"e": [(3, client_x)]})
    sent_b, _ = b.calendar_out(quiet, {"w": [(5, client_y)]})
    _, dropped_b = b.calendar_out({"e": ref.idle_calendar(), "w": sent_a["e"]}, {})
    _, dropped_a = a.calendar_out({"e": sent_b["w"], "w": ref.idle_calendar()}, {})
    assert [(position, mask) for position, mask, _ in dropped_b["w"]] == [(3, 0b0100)]
    assert dropped_b["w"][0][2][2] == client_x[1]
    assert [(position, mask) for position, mask, _ in dropped_a["e"]] == [(5, 0b0010)]
    assert dropped_a["e"][0][2][1] == client_y[0]


def test_two_node_wrap():
    a_maps, b_maps = two_node_maps()
    a = ref.Node(a_maps)
    b = ref.Node(b_maps)
    a.variant["w"] = ref.VARIANT_WRAPPED
    b.variant["e"] = ref.VARIANT_WRAPPED
    client_x = ref.add_word("e", 7, 3)
    client_y = ref.add_word("w", 9, 5)
    dropped_a, dropped_b = ref.two_node_wrap_delivery(a, b, {"e": [(3, client_x)]}, {"w": [(5, client_y)]})
    # each client leaves the wrapping node in the slot of the failed span and
    # is dropped at the far node in that same slot
    assert [(position, mask) for position, mask, _ in dropped_b["e"]] == [(3, 0b0100)]
    assert ref.block_identity(dropped_b["e"][0][2][2]) == (ref.KIND_ADD_E, 7, 3, 1)
    assert [(position, mask) for position, mask, _ in dropped_a["w"]] == [(5, 0b0010)]
    assert ref.block_identity(dropped_a["w"][0][2][1]) == (ref.KIND_ADD_W, 9, 5, 0)
    assert dropped_a["e"] == [] and dropped_b["w"] == []


def test_expected_source():
    maps = generate_cases.ring_maps()
    # port w wrapped, lane 0 at position 0 loops port e's lane 0, which is
    # through from port e's lane 1 source, that is port w's own receive
    assert ref.expected_source(maps, "w", ref.CALENDAR_A, ref.VARIANT_WRAPPED, ref.VARIANT_NORMAL, 0, 0) == (ref.KIND_RX_W, 1)
    # lane 2 at position 0 loops port e's lane 2, an add lane of port e
    assert ref.expected_source(maps, "w", ref.CALENDAR_A, ref.VARIANT_WRAPPED, ref.VARIANT_NORMAL, 0, 2) == (ref.KIND_ADD_E, 2)
    assert ref.expected_source(maps, "w", ref.CALENDAR_A, ref.VARIANT_WRAPPED, ref.VARIANT_NORMAL, 0, 3) == (ref.KIND_ADD_W, 3)
    assert ref.expected_source(maps, "e", ref.CALENDAR_A, ref.VARIANT_NORMAL, ref.VARIANT_WRAPPED, 1, 0) == (ref.KIND_RX_W, 3)
    # both wrapped: a loop of a loop is idle
    assert ref.expected_source(maps, "w", ref.CALENDAR_A, ref.VARIANT_WRAPPED, ref.VARIANT_WRAPPED, 0, 0) == (ref.KIND_IDLE, 0)


def test_workload_map_is_all_traffic():
    maps = generate_cases.ring_maps()
    for port in ref.PORTS:
        for position in range(ref.POSITIONS):
            for lane in range(ref.LANES):
                kind, _ = ref.expected_source(maps, port, ref.CALENDAR_A, 0, 0, position, lane)
                assert kind != ref.KIND_IDLE


def test_wrap_shows_in_every_position():
    maps = generate_cases.ring_maps()
    for port in ref.PORTS:
        for calendar in (ref.CALENDAR_A, ref.CALENDAR_B):
            for position in range(ref.POSITIONS):
                before = [ref.expected_source(maps, port, calendar, 0, 0, position, lane) for lane in range(4)]
                after = [ref.expected_source(maps, port, calendar, 1, 0, position, lane) for lane in range(4)]
                far = ref.other(port)
                looped = [source for source in after if source[0] in (ref.rx_kind(port), ref.add_kind(far))]
                assert before != after and looped


def test_case_files_current():
    for name, lines in generate_cases.case_files().items():
        with open(os.path.join(HERE, "cases", name)) as handle:
            assert handle.read().splitlines() == lines, name


# protection state machine

EAST_NR = 0x0005
EAST_NR_SWITCHED = 0x0105
EAST_WTR = 0x0165
EAST_SF = 0x01B5
NODE_NR = 0x0003
NODE_NR_SWITCHED = 0x0103
NODE_WTR = 0x0163
NODE_SF = 0x01B3

ENABLED = 0x033
FORCE_E = ENABLED | ref.CONTROL_FORCE_E
FORCE_BOTH = FORCE_E | ref.CONTROL_FORCE_W
TICK_PHASES = (0, 31, 63)


class Protection:
    """Node 3 with both ports enabled, neighbours 5 and 7 sending NR."""

    def __init__(self, tick_phase=0, **settings):
        values = {"control": ENABLED, "holdoff": 0, "wtr": 2}
        values.update(settings)
        self.node = ref.ProtectionNode(values, tick_phase)
        self.los = {"e": 0, "w": 0}
        self.aps = {"e": EAST_NR, "w": 0x0007}
        self.valid = {"e": 1, "w": 1}
        self.trace = []

    def run(self, cycles):
        for _ in range(cycles):
            self.node.edge(self.los, self.aps, self.valid)
            self.trace.append(self.now())

    def now(self):
        node = self.node
        return (node.state("e"), node.state("w"), node.status(), node.aps_tx("e"), node.aps_tx("w"))

    def mark(self):
        return len(self.trace)

    def since(self, mark):
        return self.trace[mark:]

    def write_control(self, data, strobe=0x3):
        self.node.settings["control"] = ref.control_write(self.node.settings["control"], data, strobe)

    def settle(self):
        # the readers hold sf from reset, so both spans switch and revert first
        self.run(400)
        assert self.now() == (ref.IDLE, ref.IDLE, 0, NODE_NR, 0x0003), self.now()


def first_index(trace, condition):
    for index, entry in enumerate(trace):
        if condition(entry):
            return index
    return None


def test_control_strobes_and_core_view():
    value = ref.control_write(ENABLED, 0x100, 0x2)
    assert value == 0x133
    value = ref.control_write(value, 0x037, 0x1)
    assert value == 0x137
    assert ref.control_fields(value)["force_e"] == 1 and ref.control_fields(value)["steer"] == 1
    assert ref.control_write(value, 0x033, 0xF) == 0x033
    assert ref.control_write(0x3FF, 0xFFFFFFFF, 0xC) == 0x3FF
    settings = {"control": 0x333, "holdoff": 4, "wtr": 2}
    assert ref.core_settings(settings, True) == {"control": 0, "holdoff": 0, "wtr": 256}
    assert ref.core_settings(settings, False) == settings


def test_release_1_0_rules_unforced():
    for phase in TICK_PHASES:
        bench = Protection(phase)
        bench.settle()

        # loss of signal with hold-off zero, then restore through the wtr
        bench.los["e"] = 1
        bench.run(2)
        assert bench.now()[2:4] == (0x114, NODE_SF)
        bench.aps["e"] = EAST_NR_SWITCHED
        bench.run(200)
        bench.los["e"] = 0
        bench.run(2)
        assert bench.now()[2:4] == (0x144, NODE_WTR)
        mark = bench.mark()
        bench.run(200)
        revert = first_index(bench.since(mark), lambda entry: entry[2] == 0)
        assert 64 <= revert <= 128, revert
        assert bench.now()[3] == NODE_NR

        # a received WTR in IDLE switches the span (X1)
        bench.aps["e"] = EAST_WTR
        bench.run(2)
        assert bench.now()[2:4] == (0x104, NODE_NR_SWITCHED)
        bench.aps["e"] = EAST_NR
        bench.run(2)
        assert bench.now()[2] == 0


def test_release_1_0_holdoff():
    for phase in TICK_PHASES:
        bench = Protection(phase, holdoff=4)
        bench.settle()
        bench.los["e"] = 1
        bench.run(100)
        assert bench.now()[2] == 0x010
        bench.los["e"] = 0
        bench.run(2)
        assert bench.now()[2] == 0
        assert all(entry[0] != ref.SIGNAL_FAIL for entry in bench.trace[-102:])
        bench.los["e"] = 1
        bench.run(1)
        edge_1 = bench.mark()
        bench.run(300)
        switch = first_index(bench.since(edge_1), lambda entry: entry[0] == ref.SIGNAL_FAIL)
        assert 193 <= switch <= 256, switch


def test_force_switches_without_holdoff():
    for phase in TICK_PHASES:
        bench = Protection(phase, holdoff=4)
        bench.settle()
        bench.write_control(FORCE_E)
        bench.run(1)
        assert bench.now() == (ref.SIGNAL_FAIL, ref.IDLE, 0x104, NODE_SF, 0x0003)
        assert bench.node.psm.variant == {"e": ref.VARIANT_NORMAL, "w": ref.VARIANT_WRAPPED}


def test_force_release_through_wtr():
    for phase in TICK_PHASES:
        bench = Protection(phase)
        bench.settle()
        bench.write_control(FORCE_E)
        bench.run(1)
        bench.aps["e"] = EAST_NR_SWITCHED
        bench.run(300)
        assert bench.now()[2:4] == (0x104, NODE_SF)
        bench.write_control(ENABLED)
        bench.run(1)
        assert bench.now()[2:4] == (0x144, NODE_WTR)
        mark = bench.mark()
        bench.run(200)
        revert = first_index(bench.since(mark), lambda entry: entry[2] == 0)
        assert 64 <= revert <= 128, revert
        assert bench.now()[2:4] == (0, NODE_NR)


def test_force_during_holdoff():
    bench = Protection(holdoff=4)
    bench.settle()
    bench.los["e"] = 1
    bench.run(20)
    assert bench.now()[0] == ref.HOLDOFF and bench.now()[2] == 0x010
    bench.write_control(FORCE_E)
    bench.run(1)
    assert bench.now()[0] == ref.SIGNAL_FAIL and bench.now()[2:4] == (0x114, NODE_SF)


def test_force_during_wait_restarts_wtr():
    for phase in TICK_PHASES:
        bench = Protection(phase)
        bench.settle()
        bench.los["e"] = 1
        bench.run(10)
        bench.los["e"] = 0
        bench.run(40)
        assert bench.now()[2] == 0x144
        bench.write_control(FORCE_E)
        bench.run(1)
        assert bench.now()[2:4] == (0x104, NODE_SF)
        bench.run(300)
        bench.write_control(ENABLED)
        mark = bench.mark()
        bench.run(200)
        waiting = [entry[0] == ref.WAIT for entry in bench.since(mark)]
        assert waiting[0] and waiting.index(False) >= 64, waiting.index(False)


def test_force_during_remote():
    bench = Protection()
    bench.settle()
    bench.aps["e"] = EAST_SF
    bench.run(2)
    assert bench.now()[0] == ref.REMOTE and bench.now()[2:4] == (0x104, NODE_NR_SWITCHED)
    bench.write_control(FORCE_E)
    bench.run(1)
    assert bench.now()[0] == ref.SIGNAL_FAIL and bench.now()[2:4] == (0x104, NODE_SF)
    bench.aps["e"] = EAST_NR_SWITCHED
    bench.run(100)
    bench.write_control(ENABLED)
    bench.run(1)
    assert bench.now()[2:4] == (0x144, NODE_WTR)
    bench.run(200)
    assert bench.now()[2:4] == (0, NODE_NR)


def test_force_cleared_while_sf_set():
    bench = Protection(holdoff=4)
    bench.settle()
    bench.write_control(FORCE_E)
    bench.run(5)
    bench.los["e"] = 1
    bench.run(5)
    assert bench.now()[2] == 0x114
    bench.write_control(ENABLED)
    mark = bench.mark()
    bench.run(400)
    assert all(entry[0] == ref.SIGNAL_FAIL and entry[3] == NODE_SF for entry in bench.since(mark))
    bench.los["e"] = 0
    bench.run(2)
    assert bench.now()[0] == ref.WAIT


def test_sf_falling_while_forced():
    bench = Protection()
    bench.settle()
    bench.los["e"] = 1
    bench.run(5)
    bench.write_control(FORCE_E)
    bench.run(5)
    bench.los["e"] = 0
    mark = bench.mark()
    bench.run(300)
    assert all(entry[0] == ref.SIGNAL_FAIL for entry in bench.since(mark))
    assert bench.now()[2:4] == (0x104, NODE_SF)
    bench.write_control(ENABLED)
    bench.run(1)
    assert bench.now()[2:4] == (0x144, NODE_WTR)


def test_both_spans_forced():
    bench = Protection()
    bench.settle()
    bench.write_control(FORCE_BOTH)
    bench.run(1)
    assert bench.now() == (ref.SIGNAL_FAIL, ref.SIGNAL_FAIL, 0x305, NODE_SF, 0x01B3)
    bench.write_control(FORCE_BOTH | ref.CONTROL_STEER)
    bench.run(1)
    assert bench.now()[2] == 0x30A


def test_guard_while_forced():
    for phase in TICK_PHASES:
        bench = Protection(phase, wtr=0)
        bench.settle()
        bench.write_control(FORCE_E)
        bench.run(50)
        bench.aps["e"] = EAST_SF
        bench.run(200)
        assert bench.now()[0] == ref.SIGNAL_FAIL
        bench.aps["e"] = EAST_NR
        bench.run(5)
        bench.write_control(ENABLED)
        mark = bench.mark()
        bench.run(200)
        after = bench.since(mark)
        assert after[0][0] == ref.REMOTE and after[0][3] == NODE_NR_SWITCHED
        # index 0 is the edge after the write, trusted from 65 to 128 cycles after it
        revert = first_index(after, lambda entry: entry[0] == ref.IDLE)
        assert 65 <= revert <= 128, revert


def test_short_force_wtr_zero():
    for phase in TICK_PHASES:
        for held in (1, 8, 13):
            bench = Protection(phase, wtr=0)
            bench.settle()
            bench.write_control(FORCE_E)
            forced = bench.mark()
            bench.run(held)
            bench.write_control(ENABLED)
            cleared = bench.mark()
            bench.run(200)

            # SF is in the APS register only while the force is seen
            sent = [entry[3] for entry in bench.since(forced)]
            assert sent[:held] == [NODE_SF] * held
            assert NODE_SF not in sent[held:]

            # the node holds its wrap alone until the guard has run out
            after = bench.since(cleared)
            assert after[0][0] == ref.REMOTE and after[0][2:4] == (0x104, NODE_NR_SWITCHED)
            revert = first_index(after, lambda entry: entry[0] == ref.IDLE)
            assert 65 <= revert <= 128, revert
            assert all(entry[2] == 0x104 for entry in after[:revert])


def test_port_disabled_while_forced():
    bench = Protection()
    bench.settle()
    bench.write_control(FORCE_E)
    bench.run(5)
    bench.write_control(FORCE_E & ~ref.CONTROL_ENABLE_E)
    bench.run(2)
    assert bench.now()[2] == 0x114
    bench.write_control(ENABLED & ~ref.CONTROL_ENABLE_E)
    mark = bench.mark()
    bench.run(300)
    assert all(entry[0] == ref.SIGNAL_FAIL for entry in bench.since(mark))
    bench.los["e"] = 1
    bench.write_control(ENABLED)
    bench.run(60)
    assert bench.now()[0] == ref.SIGNAL_FAIL
    bench.los["e"] = 0
    bench.run(2)
    assert bench.now()[2] == 0x144
    bench.run(200)
    assert bench.now()[2] == 0


def test_control_reset_while_forced():
    bench = Protection()
    bench.settle()
    bench.write_control(FORCE_E)
    bench.run(100)
    bench.node.control_reset(True)
    bench.run(3)
    states = [(entry[0], entry[1]) for entry in bench.trace[-3:]]
    # the force's reset value reaches the machine one edge before the
    # disabled reader's sf does, so span e spends one cycle in WAIT
    assert states == [(ref.WAIT, ref.IDLE), (ref.SIGNAL_FAIL, ref.SIGNAL_FAIL), (ref.SIGNAL_FAIL, ref.SIGNAL_FAIL)]
    bench.run(20)
    bench.node.control_reset(False)
    bench.run(500)
    assert bench.now()[2] == 0x335
    assert bench.node.settings == ref.SETTINGS_RESET
    bench.node.settings["wtr"] = 2
    bench.write_control(ENABLED)
    bench.los = {"e": 1, "w": 1}
    bench.run(60)
    bench.los = {"e": 0, "w": 0}
    bench.run(2)
    assert bench.now()[:3] == (ref.WAIT, ref.WAIT, 0x3C5)
    bench.run(200)
    assert bench.now()[2] == 0


def test_control_reset_during_holdoff():
    for phase in TICK_PHASES:
        bench = Protection(phase, holdoff=4)
        bench.settle()
        bench.write_control(FORCE_E)
        bench.run(5)
        bench.los["w"] = 1
        start = bench.mark()
        bench.run(20)
        bench.node.control_reset(True)
        bench.run(40)
        bench.node.control_reset(False)
        bench.run(300)
        trace = bench.since(start)

        # the running hold-off keeps its count, although HOLDOFF now reads 0
        edge_1 = first_index(trace, lambda entry: entry[1] == ref.HOLDOFF)
        switch = first_index(trace, lambda entry: entry[1] == ref.SIGNAL_FAIL)
        assert 193 <= switch - edge_1 <= 256, switch - edge_1
        assert all(entry[2] == 0x134 for entry in trace[60:switch])
        assert trace[switch][2] == 0x335


def test_core_reset_while_forced():
    bench = Protection(holdoff=4)
    bench.settle()
    bench.write_control(FORCE_E)
    bench.run(50)
    bench.node.core_in_reset = True
    bench.run(20)
    assert bench.now() == (ref.IDLE, ref.IDLE, 0x030, 0, 0)
    bench.node.core_in_reset = False
    bench.los = {"e": 1, "w": 1}
    bench.run(1)
    assert bench.now()[:4] == (ref.SIGNAL_FAIL, ref.HOLDOFF, 0x134, NODE_SF)
    bench.run(100)
    bench.los = {"e": 0, "w": 0}
    bench.run(2)
    assert bench.now()[:3] == (ref.SIGNAL_FAIL, ref.IDLE, 0x104)
    bench.run(300)
    assert bench.now()[:3] == (ref.SIGNAL_FAIL, ref.IDLE, 0x104)


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
