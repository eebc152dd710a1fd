"""Reference model of what Oxheart-RPE shows at its ports and registers."""

LANES = 4
POSITIONS = 10
SLOTS = LANES * POSITIONS
MAP_WORDS = 64

IDLE_BLOCK = (0b10 << 64) | 0x1E
PAYLOAD_MASK = (1 << 64) - 1

SOURCE_IDLE = 0
SOURCE_THROUGH = 1
SOURCE_ADD = 2
SOURCE_LOOPBACK = 3

VARIANT_NORMAL = 0
VARIANT_WRAPPED = 1
VARIANT_STEERED = 2
VARIANTS = (VARIANT_NORMAL, VARIANT_WRAPPED, VARIANT_STEERED)

CALENDAR_A = 0
CALENDAR_B = 1

APS_NR = 0x0
APS_WTR = 0x6
APS_SF = 0xB

PORTS = ("e", "w")

# expected-source codes shared with the testbench
KIND_IDLE = 0
KIND_RX_E = 1
KIND_RX_W = 2
KIND_ADD_E = 3
KIND_ADD_W = 4


def other(port):
    return "w" if port == "e" else "e"


def rx_kind(port):
    return KIND_RX_E if port == "e" else KIND_RX_W


def add_kind(port):
    return KIND_ADD_E if port == "e" else KIND_ADD_W


# pacer

def pacer_sequence(numerator, denominator, cycles):
    """Paced flags for the clk_core cycles after the core reset is released.

    The accumulator gains the numerator in every cycle and fires when it
    reaches the denominator. The first firing is not paced.
    """
    if numerator == 0 or numerator > denominator:
        return [0] * cycles
    paced = []
    total = 0
    reached = 0
    for _ in range(cycles):
        total += numerator
        fire = 0
        if total >= denominator:
            total -= denominator
            reached += 1
            fire = 1 if reached >= 2 else 0
        paced.append(fire)
    return paced


def calendar_positions(paced, start=0):
    """Calendar position carried by each paced cycle, None for unpaced ones."""
    positions = []
    position = start
    for fire in paced:
        if fire:
            positions.append(position)
            position = (position + 1) % POSITIONS
        else:
            positions.append(None)
    return positions


# map addressing and entries

CALENDAR_BASE = {
    (CALENDAR_A, VARIANT_NORMAL): 0,
    (CALENDAR_A, VARIANT_WRAPPED): 10,
    (CALENDAR_A, VARIANT_STEERED): 20,
    (CALENDAR_B, VARIANT_NORMAL): 30,
    (CALENDAR_B, VARIANT_WRAPPED): 40,
    (CALENDAR_B, VARIANT_STEERED): 50,
}


def map_address(calendar, variant, position):
    return CALENDAR_BASE[(calendar, variant)] + position


def make_entry(source, lane=0, drop=0, spare=0):
    return (spare << 5) | (drop << 4) | (lane << 2) | source


def make_word(entries):
    word = 0
    for lane, entry in enumerate(entries):
        word |= (entry & 0xFFFF) << (16 * lane)
    return word


def entry_of(word, lane):
    entry = (word >> (16 * lane)) & 0xFFFF
    return entry & 0x3, (entry >> 2) & 0x3, (entry >> 4) & 0x1


def drop_mask(word, received_valid=(1, 1, 1, 1)):
    mask = 0
    for lane in range(LANES):
        drop = entry_of(word, lane)[2]
        if drop and received_valid[lane]:
            mask |= 1 << lane
    return mask


# splice

def resolve_other(word_other, other_add, own_received):
    """What the other port's splice selects for each of its lanes.

    own_received is this port's aligned received cycle, which is the other
    port's through source. A received block that is None is not valid.
    """
    selected = []
    for lane in range(LANES):
        source, source_lane, _ = entry_of(word_other, lane)
        block = IDLE_BLOCK
        if source == SOURCE_THROUGH and own_received[source_lane] is not None:
            block = own_received[source_lane]
        elif source == SOURCE_ADD and other_add is not None:
            block = other_add[source_lane]
        selected.append(block)
    return selected


def splice_cycle(word_own, word_other, received_other, received_own, add_own, add_other):
    """Four transmitted blocks of this port at one position."""
    looped = resolve_other(word_other, add_other, received_own)
    blocks = []
    for lane in range(LANES):
        source, source_lane, _ = entry_of(word_own, lane)
        block = IDLE_BLOCK
        if source == SOURCE_THROUGH and received_other[source_lane] is not None:
            block = received_other[source_lane]
        elif source == SOURCE_ADD and add_own is not None:
            block = add_own[source_lane]
        elif source == SOURCE_LOOPBACK:
            block = looped[source_lane]
        blocks.append(block)
    return blocks


def expected_source(maps, port, calendar, variant_own, variant_other, position, lane):
    """Kind and lane of the block that a transmit slot carries.

    maps is {"e": [64 words], "w": [64 words]}. The answer is one of the KIND
    codes and the lane of that source.
    """
    far = other(port)
    word_own = maps[port][map_address(calendar, variant_own, position)]
    word_far = maps[far][map_address(calendar, variant_other, position)]
    source, source_lane, _ = entry_of(word_own, lane)
    if source == SOURCE_THROUGH:
        return rx_kind(far), source_lane
    if source == SOURCE_ADD:
        return add_kind(port), source_lane
    if source == SOURCE_LOOPBACK:
        far_source, far_lane, _ = entry_of(word_far, source_lane)
        if far_source == SOURCE_THROUGH:
            return rx_kind(port), far_lane
        if far_source == SOURCE_ADD:
            return add_kind(far), far_lane
    return KIND_IDLE, 0


# add skid

class AddSkid:
    """Add skid of one port, seen from its paced cycles."""

    def __init__(self, depth=4):
        self.depth = depth
        self.words = []
        self.discards = 0

    def ready(self):
        return len(self.words) < self.depth

    def push(self, position, word):
        if not self.ready():
            raise OverflowError("add skid full")
        self.words.append((position, word))

    def paced(self, position):
        """Consume at a paced cycle; return the word used there, or None."""
        if not self.words:
            return None
        head_position, head_word = self.words[0]
        if head_position >= POSITIONS:
            self.words.pop(0)
            self.discards += 1
            return None
        if head_position == position:
            self.words.pop(0)
            return head_word
        return None


# section overhead

def bip8(blocks):
    """BIP-8 over the payloads (bits 63:0) of the blocks of one calendar."""
    parity = 0
    for block in blocks:
        payload = block & PAYLOAD_MASK
        for byte in range(8):
            parity ^= (payload >> (8 * byte)) & 0xFF
    return parity


def overhead_word(bip, request=APS_NR, node=0, switched=0):
    aps1 = ((request & 0xF) << 4) | (node & 0xF)
    aps2 = switched & 0x1
    return (aps2 << 16) | (aps1 << 8) | (bip & 0xFF)


def overhead_fields(word):
    return {
        "bip": word & 0xFF,
        "request": (word >> 12) & 0xF,
        "node": (word >> 8) & 0xF,
        "switched": (word >> 16) & 0x1,
        "reserved": (word >> 17) & 0x7F,
    }


def received_request(code):
    return code if code in (APS_NR, APS_WTR, APS_SF) else APS_NR


# traffic blocks that carry their identity

SOURCE_CODES = {KIND_RX_E: 0, KIND_RX_W: 1, KIND_ADD_E: 2, KIND_ADD_W: 3}


def mix32(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def traffic_block(kind, sequence, position, lane):
    """A data block whose payload names its source, sequence, position and lane."""
    upper = (0xA << 28) | (SOURCE_CODES[kind] << 26) | ((lane & 3) << 24)
    upper |= ((position & 0xF) << 20) | (sequence & 0xFFFFF)
    payload = (upper << 32) | mix32(upper)
    return (0b01 << 64) | payload


def block_identity(block):
    """(kind, sequence, position, lane) of a traffic block, or None."""
    if block >> 64 != 0b01:
        return None
    upper = (block >> 32) & 0xFFFFFFFF
    if upper >> 28 != 0xA or block & 0xFFFFFFFF != mix32(upper):
        return None
    kinds = {code: kind for kind, code in SOURCE_CODES.items()}
    return (kinds[(upper >> 26) & 3], upper & 0xFFFFF, (upper >> 20) & 0xF, (upper >> 24) & 3)


def received_cycle(port, calendar, position):
    return [traffic_block(rx_kind(port), calendar, position, lane) for lane in range(LANES)]


def add_word(port, index, position):
    return [traffic_block(add_kind(port), index, position, lane) for lane in range(LANES)]


# ring of nodes

class Node:
    """One block in a ring: maps, variants and add skids, one calendar at a time."""

    def __init__(self, maps, calendar=CALENDAR_A):
        self.maps = maps
        self.calendar = calendar
        self.variant = {"e": VARIANT_NORMAL, "w": VARIANT_NORMAL}
        self.skid = {"e": AddSkid(), "w": AddSkid()}

    def word(self, port, position):
        return self.maps[port][map_address(self.calendar, self.variant[port], position)]

    def calendar_out(self, received, add_words):
        """Transmit and drop of one calendar.

        received[port][position] is the aligned received cycle (four blocks,
        None where not valid). add_words[port] lists (position, word) pushed
        ahead of the calendar. Returns (transmitted, dropped) where
        transmitted[port][position] is four blocks and dropped[port] lists
        (position, mask, blocks).
        """
        for port in PORTS:
            for position, word in add_words.get(port, []):
                self.skid[port].push(position, word)
        transmitted = {"e": [], "w": []}
        dropped = {"e": [], "w": []}
        for position in range(POSITIONS):
            used = {port: self.skid[port].paced(position) for port in PORTS}
            for port in PORTS:
                far = other(port)
                blocks = splice_cycle(
                    self.word(port, position), self.word(far, position),
                    received[far][position], received[port][position],
                    used[port], used[far])
                transmitted[port].append(blocks)
                valid = [block is not None for block in received[port][position]]
                mask = drop_mask(self.word(port, position), valid)
                if mask:
                    dropped[port].append((position, mask, received[port][position]))
        return transmitted, dropped


def idle_calendar():
    return [[None] * LANES for _ in range(POSITIONS)]


def two_node_wrap_delivery(node_a, node_b, add_a, add_b):
    """Two nodes with the span from a's east port to b's west port failed.

    a's west port sends to b's east port and back. Each node transmits one
    calendar with the given add words. Returns the drop lists of both nodes
    after the calendar has crossed the working span once.
    """
    quiet = {"e": idle_calendar(), "w": idle_calendar()}
    sent_a, _ = node_a.calendar_out(quiet, add_a)
    sent_b, _ = node_b.calendar_out(quiet, add_b)
    received_b = {"e": sent_a["w"], "w": idle_calendar()}
    received_a = {"e": idle_calendar(), "w": sent_b["e"]}
    _, dropped_b = node_b.calendar_out(received_b, {})
    _, dropped_a = node_a.calendar_out(received_a, {})
    return dropped_a, dropped_b


# control registers

CONTROL_ENABLE_E = 1 << 0
CONTROL_ENABLE_W = 1 << 1
CONTROL_STEER = 1 << 2
CONTROL_CALENDAR_B = 1 << 3
CONTROL_FORCE_E = 1 << 8
CONTROL_FORCE_W = 1 << 9
CONTROL_MASK = 0x3FF

# values that the core domain sees while the control domain is in reset
SETTINGS_RESET = {"control": 0, "holdoff": 0, "wtr": 256}


def control_write(value, data, strobe):
    """CONTROL after a write: bits 7:0 take byte strobe 0, bits 9:8 byte strobe 1."""
    if strobe & 0x1:
        value = (value & ~0xFF) | (data & 0xFF)
    if strobe & 0x2:
        value = (value & ~0x300) | (data & 0x300)
    return value & CONTROL_MASK


def control_fields(value):
    return {
        "enable_e": value & 1,
        "enable_w": (value >> 1) & 1,
        "steer": (value >> 2) & 1,
        "calendar_b": (value >> 3) & 1,
        "node_id": (value >> 4) & 0xF,
        "force_e": (value >> 8) & 1,
        "force_w": (value >> 9) & 1,
    }


def core_settings(settings, control_in_reset):
    """CONTROL, HOLDOFF and WTR as the core domain sees them."""
    return dict(SETTINGS_RESET) if control_in_reset else dict(settings)


# protection state machine

IDLE = "IDLE"
HOLDOFF = "HOLDOFF"
SIGNAL_FAIL = "SIGNAL_FAIL"
WAIT = "WAIT"
REMOTE = "REMOTE"
SWITCHED_STATES = (SIGNAL_FAIL, WAIT, REMOTE)

TICK_CYCLES = 64
GUARD_TICKS = 2


def aps_word(request, node, switched):
    return (switched << 8) | ((request & 0xF) << 4) | (node & 0xF)


class SpanMachine:
    """One span's machine, edge by edge, with its registers as the rules give them.

    The fail input is sf or force. A force skips the hold-off from IDLE and
    ends it from HOLDOFF.
    """

    def __init__(self):
        self.holdoff_zero = True
        self.wtr_zero = False
        self.holdoff_count = 0
        self.holdoff_last = False
        self.wtr_count = 0
        self.wtr_last = False
        self.reset()

    def reset(self):
        self.state = IDLE
        self.guard = GUARD_TICKS
        self.received_nr = False
        self.received_request = False
        self.aps = 0

    def switched(self):
        return self.state in SWITCHED_STATES

    def waiting(self):
        return self.state == WAIT

    def edge(self, sf, force, aps_received, aps_valid, node_id, holdoff, wtr, tick, reset=False):
        """Advance one clk_core edge on the inputs of the cycle before it.

        The timer counts and setting flags have no reset and keep loading
        through a core reset.
        """
        fail = sf or force
        trusted_nr = self.received_nr and self.guard == 0
        trusted_request = self.received_request and self.guard == 0
        holdoff_expire = tick and self.holdoff_last
        wtr_expire = tick and self.wtr_last
        restore = IDLE if trusted_nr else REMOTE

        if fail:
            if self.state == IDLE:
                state_next = SIGNAL_FAIL if (force or self.holdoff_zero) else HOLDOFF
            elif self.state == HOLDOFF:
                state_next = SIGNAL_FAIL if (force or holdoff_expire) else HOLDOFF
            else:
                state_next = SIGNAL_FAIL
        elif self.state == SIGNAL_FAIL:
            state_next = restore if self.wtr_zero else WAIT
        elif self.state == WAIT:
            state_next = restore if wtr_expire else WAIT
        elif self.state == REMOTE:
            state_next = IDLE if trusted_nr else REMOTE
        else:
            state_next = REMOTE if trusted_request else IDLE

        # timers load outside their state and count ticks inside it
        if self.state != HOLDOFF:
            holdoff_next = holdoff
        else:
            holdoff_next = self.holdoff_count - (1 if tick else 0)
        if self.state != WAIT:
            wtr_next = wtr
        else:
            wtr_next = self.wtr_count - (1 if tick else 0)
        self.holdoff_count = holdoff_next
        self.holdoff_last = holdoff_next <= 1
        self.wtr_count = wtr_next
        self.wtr_last = wtr_next <= 1
        self.holdoff_zero = holdoff == 0
        self.wtr_zero = wtr == 0

        if fail:
            self.guard = GUARD_TICKS
        elif tick and self.guard:
            self.guard -= 1
        request = received_request((aps_received >> 4) & 0xF)
        self.received_nr = bool(aps_valid) and request == APS_NR
        self.received_request = bool(aps_valid) and request != APS_NR

        switched_next = 1 if state_next in SWITCHED_STATES else 0
        sent = {SIGNAL_FAIL: APS_SF, WAIT: APS_WTR}.get(state_next, APS_NR)
        self.aps = aps_word(sent, node_id, switched_next)
        self.state = state_next
        if reset:
            self.reset()
        return self.state


class Psm:
    """Both span machines and the variant registers of the two ports."""

    def __init__(self):
        self.span = {"e": SpanMachine(), "w": SpanMachine()}
        self.variant = {"e": VARIANT_NORMAL, "w": VARIANT_NORMAL}

    def edge(self, sf, settings, aps_rx, aps_valid, tick, reset=False):
        """sf, aps_rx and aps_valid are per port; settings are the core's view."""
        fields = control_fields(settings["control"])
        for port in PORTS:
            self.span[port].edge(
                sf[port], fields["force_" + port], aps_rx[port], aps_valid[port],
                fields["node_id"], settings["holdoff"], settings["wtr"], tick, reset)
        protection = VARIANT_STEERED if fields["steer"] else VARIANT_WRAPPED
        # a switched span moves the port on the far side of the node
        for port in PORTS:
            far_span = self.span[other(port)]
            self.variant[port] = protection if far_span.switched() else VARIANT_NORMAL

    def status(self, sf):
        """PSM_STATUS bits 9:0; sf is the readers' sf registers in the same cycle."""
        east, west = self.span["e"], self.span["w"]
        value = self.variant["e"] | (self.variant["w"] << 2)
        value |= (sf["e"] << 4) | (sf["w"] << 5)
        value |= (east.waiting() << 6) | (west.waiting() << 7)
        value |= (east.switched() << 8) | (west.switched() << 9)
        return value


class ProtectionNode:
    """The PSM with the readers' sf registers and the control domain in front.

    Each port's reader sets its sf register one edge after a failure or
    after its port's enable is seen low, and sets it in a core reset. The
    los input stands for every cause in the reader, hunting included, so a
    test holds it high until the reader would have aligned.
    """

    def __init__(self, settings=None, tick_phase=0):
        self.settings = dict(SETTINGS_RESET)
        if settings:
            self.settings.update(settings)
        self.control_in_reset = False
        self.core_in_reset = False
        self.psm = Psm()
        self.sf = {"e": 1, "w": 1}
        self.cycle = 0
        self.tick_phase = tick_phase

    def tick(self):
        return (self.cycle % TICK_CYCLES) == self.tick_phase

    def control_reset(self, asserted):
        """The control domain's reset, which clears CONTROL, HOLDOFF and WTR."""
        self.control_in_reset = asserted
        if asserted:
            self.settings = dict(SETTINGS_RESET)

    def core_view(self):
        return core_settings(self.settings, self.control_in_reset)

    def edge(self, los, aps_rx, aps_valid):
        """One clk_core edge; los, aps_rx and aps_valid per port, for the cycle before it."""
        view = self.core_view()
        fields = control_fields(view["control"])
        tick = self.tick()
        self.psm.edge(self.sf, view, aps_rx, aps_valid, tick, self.core_in_reset)
        if self.core_in_reset:
            self.sf = {"e": 1, "w": 1}
        else:
            self.sf = {port: 1 if (los[port] or not fields["enable_" + port]) else 0 for port in PORTS}
        self.cycle += 1

    def status(self):
        return self.psm.status(self.sf)

    def aps_tx(self, port):
        return self.psm.span[port].aps

    def state(self, port):
        return self.psm.span[port].state
