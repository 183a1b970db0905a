# ------------------------------------------------------------------------
# bhs_model.py
# Cycle-level reference model of bhs_top
# ------------------------------------------------------------------------

from collections import deque

SLOT_CYCLES = 256
SUBBANDS = 8
PORTS = 5
PHY_PORT = 4
UNROUTED = 7
CHIP_ID = 0x4B480002

# ------------------------------------------------------------------------
# Register addresses
# ------------------------------------------------------------------------

ADDR_ID          = 0x0000
ADDR_CORE_STATE  = 0x0004
ADDR_SLOT_REF    = 0x0010
ADDR_DWELL_COUNT = 0x0014
ADDR_BANK        = 0x0018
ADDR_DWELL_INDEX = 0x001C
ADDR_HOP_STATUS  = 0x0020
ADDR_PORT_STATUS = 0x0024
ADDR_PHY_GUARD   = 0x0028
ADDR_PHY_STATUS  = 0x002C
ADDR_PHY_MAP     = 0x0040
ADDR_DWELL0      = 0x1000
ADDR_DWELL1      = 0x1800
ADDR_PARTITION   = 0x2000
PARTITION_STRIDE = 0x0200

CFG_COEF   = 0x00
CFG_GUARD  = 0x20
CFG_STATUS = 0x21
CFG_MAP    = 0x28


def partition_address(partition, register):
    return ADDR_PARTITION + PARTITION_STRIDE * partition + 4 * register


def dwell_address(bank, word, high):
    base = ADDR_DWELL1 if bank else ADDR_DWELL0
    return base + 8 * word + 4 * high


# ------------------------------------------------------------------------
# Word formats
# ------------------------------------------------------------------------

def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def saturate12(value):
    return max(-2048, min(2047, value))


def round_half_even(value):
    """value / 1024 to the nearest integer, an exact half to the even one."""
    quotient = value >> 10
    fraction = value & 0x3FF
    if fraction > 0x200 or (fraction == 0x200 and quotient & 1):
        quotient += 1
    return quotient


def sample_word(i, q, subband, sos):
    return (int(sos) << 27) | ((subband & 7) << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF)


def sample_fields(word):
    return signed12(word), signed12(word >> 12), (word >> 24) & 7, (word >> 27) & 1


def check_bits(sample):
    check = 0xA
    for nibble in range(7):
        check ^= (sample >> (4 * nibble)) & 0xF
    return check


def link_word(sample):
    sample &= 0xFFFFFFF
    return (check_bits(sample) << 28) | sample


def map_entry(port, subband):
    return ((port & 7) << 3) | (subband & 7)


def entry_source(entry):
    port = entry >> 3
    if port > PHY_PORT:
        return None
    return port, entry & 7


def pack_dwell(entries):
    """Forty 6-bit entries to the four 64-bit dwell words."""
    words = [0, 0, 0, 0]
    for index, entry in enumerate(entries):
        words[index // 10] |= (entry & 0x3F) << (6 * (index % 10))
    return words


def unpack_dwell(words):
    return [(words[index // 10] >> (6 * (index % 10))) & 0x3F for index in range(40)]


def fir_output(taps, coefficients, line):
    """Round, saturate and guard-mute the filter around the centre of line.

    line[m] is the tap word x[m] as (i, q, subband, sos, epoch, guard).
    Returns (i, q) of the output word.
    """
    i, q, _ = fir_output_saturated(taps, coefficients, line)
    return i, q


def fir_output_saturated(taps, coefficients, line):
    """As fir_output, with a flag for a saturated part of an unmuted word.

    Returns (i, q, saturated).
    """
    ncoef = (taps + 1) // 2
    centre = line[8 * (taps - 1) // 2]
    epoch = centre[4]
    result = []
    saturated = False
    for part in (0, 1):
        acc = coefficients[ncoef - 1] * centre[part]
        for j in range(ncoef - 1):
            near = line[8 * j]
            far = line[8 * (taps - 1 - j)]
            pre_add = 0
            if near[4] == epoch:
                pre_add += near[part]
            if far[4] == epoch:
                pre_add += far[part]
            acc += coefficients[j] * pre_add
        rounded = round_half_even(acc)
        result.append(saturate12(rounded))
        saturated = saturated or rounded != saturate12(rounded)
    if centre[5]:
        return 0, 0, False
    return result[0], result[1], saturated


# ------------------------------------------------------------------------
# Destination: route, slot buffer and FIR or transmit delay
# ------------------------------------------------------------------------

BUS_IDLE = ((0,) * PORTS, 0, False, False)
TAP_IDLE = (0, 0, 0, 0, 0, False)
NO_RECORDS = ((False,) * SUBBANDS, (0,) * SUBBANDS, (False,) * SUBBANDS, 0)
RESET_MAP = [map_entry(UNROUTED, o) for o in range(SUBBANDS)]


class Destination:
    def __init__(self, taps, filtered):
        self.taps = taps
        self.filtered = filtered
        self.ncoef = (taps + 1) // 2
        self.line_length = 8 * (taps - 1) + 1
        self.tx_length = 5 + 4 * (taps - 1)
        self.memory = [[0] * SLOT_CYCLES, [0] * SLOT_CYCLES]
        self.reset()

    def reset(self):
        self.guard = 0
        self.coefficients = [[0] * (self.ncoef - 1) + [0x400] for _ in range(SUBBANDS)]
        self.active = list(RESET_MAP)
        self.pending = list(RESET_MAP)
        self.epoch = [0] * SUBBANDS
        self.collision = False
        self.saturated = False
        self.valid = self.valid_map()
        self.colliding = self.has_collision()

        # pipeline registers
        self.capture = BUS_IDLE
        self.position = 0
        self.stage1 = (False, 0, 0, 0, False, NO_RECORDS)
        self.write_bank = 0
        self.write_records = NO_RECORDS
        self.read_records = NO_RECORDS
        self.write_pins = (False, 0, 0, 0)
        self.read_pins = (0, 0, NO_RECORDS)
        self.read_out = (0, 0, NO_RECORDS)
        self.read_data = (0, 0, NO_RECORDS)
        self.line = deque([TAP_IDLE] * self.line_length)
        self.fir_stages = deque([(0, False)] * 3)
        self.out = 0
        self.out_saturated = False
        self.tx_stages = deque([0] * self.tx_length)

    # map state
    def valid_map(self):
        valid = [False] * SUBBANDS
        taken = set()
        for o, entry in enumerate(self.active):
            source = entry_source(entry)
            if source is None:
                continue
            if source[1] not in taken:
                valid[o] = True
                taken.add(source[1])
        return valid

    def has_collision(self):
        subbands = [entry & 7 for entry in self.active if entry_source(entry) is not None]
        return len(subbands) != len(set(subbands))

    def effective_sources(self):
        return [entry_source(entry) if self.valid[o] else None
                for o, entry in enumerate(self.active)]

    # Winning or losing a collision changes the effective source, so it is
    # a reroute even where the entry itself stays the same.
    def swap_maps(self):
        before = self.effective_sources()
        self.active = list(self.pending)
        self.valid = self.valid_map()
        self.colliding = self.has_collision()
        rerouted = [old != new for old, new in zip(before, self.effective_sources())]
        for o in range(SUBBANDS):
            if rerouted[o]:
                self.epoch[o] ^= 1
        return rerouted

    def slot_output(self):
        data, position, records = self.read_data
        valid, epochs, rerouted, guard = records
        o = position & 7
        sample = position >> 3
        if valid[o]:
            i = signed12(data)
            q = signed12(data >> 12)
        else:
            i = 0
            q = 0
        guard_flag = rerouted[o] and sample < min(guard, 32)
        return i, q, o, int(position == 0), epochs[o], guard_flag

    def output_word(self):
        if self.filtered:
            return self.out
        return self.tx_stages[-1]

    # one clock edge, stages from the output back to the capture register
    def clock(self, bus):
        current = self.slot_output()

        # FIR or transmit delay. The saturation flag leaves with its word and
        # sets the sticky bit one edge later.
        if self.filtered:
            self.saturated = self.saturated or self.out_saturated
            self.out, self.out_saturated = self.fir_stages.pop()
            centre = self.line[8 * (self.taps - 1) // 2]
            i, q, saturated = fir_output_saturated(self.taps, self.coefficients[centre[2]], self.line)
            self.fir_stages.appendleft((sample_word(i, q, centre[2], centre[3]), saturated))
            self.line.pop()
            self.line.appendleft(current)
        else:
            i, q, subband, sos, _, guard_flag = current
            if guard_flag:
                i = 0
                q = 0
            self.tx_stages.pop()
            self.tx_stages.appendleft(link_word(sample_word(i, q, subband, sos)))

        # SRAM read data register and SRAM edge
        self.read_data = self.read_out
        bank, position, records = self.read_pins
        self.read_out = (self.memory[bank][position], position, records)
        write_enable, write_bank, address, data = self.write_pins
        if write_enable:
            self.memory[write_bank][address] = data

        # SRAM pin registers, slot boundary
        write_enable, address, data, position, slot_start, records = self.stage1
        if slot_start:
            self.write_bank ^= 1
            self.read_records = self.write_records
            self.write_records = records
        self.write_pins = (write_enable, self.write_bank, address, data)
        self.read_pins = (self.write_bank ^ 1, position, self.read_records)

        # route stage 1: map swap and lookup
        iq, subband, sos, hop = self.capture
        records = NO_RECORDS
        if sos:
            rerouted = self.swap_maps() if hop else [False] * SUBBANDS
            self.position = 0
            records = (tuple(self.valid), tuple(self.epoch), tuple(rerouted), self.guard)
        else:
            self.position = (self.position + 1) % SLOT_CYCLES
        valid = self.valid
        write_enable = False
        address = 0
        data = 0
        for o, entry in enumerate(self.active):
            if valid[o] and (entry & 7) == subband:
                write_enable = True
                address = 8 * (self.position >> 3) + o
                data = iq[entry >> 3]
        self.stage1 = (write_enable, address, data, self.position, sos, records)
        if self.colliding:
            self.collision = True

        # bus capture register
        self.capture = bus


# ------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------

class Hop:
    def __init__(self, slots_left, earliest, bank, pointer):
        self.slots_left = slots_left
        self.earliest = earliest
        self.bank = bank
        self.pointer = pointer


class BhsModel:
    def __init__(self, taps=5):
        if taps not in (3, 5):
            raise ValueError("TAPS must be 3 or 5")
        self.taps = taps
        self.latency = 279 if taps == 3 else 287
        self.partitions = [Destination(taps, True) for _ in range(4)]
        self.phy = Destination(taps, False)
        self.destinations = self.partitions + [self.phy]
        self.dwell = [[0] * 256, [0] * 256]
        self.reset()

    def reset(self):
        """Core reset. SRAM contents survive, everything else returns to reset."""
        for destination in self.destinations:
            destination.reset()
        self.edge = 0
        self.slot_ref = 0
        self.dwell_count = 64
        self.active_bank = 0
        self.swap_pending = False
        self.dwell_pointer = 0
        self.ignored_count = 0
        self.port_status = 0
        self.locked = False
        self.lock_seen = False
        self.lock_lost = False
        self.aligned = False

        # input stage, receive path and strobe alignment
        self.north_stages = deque([(0,) * 4] * 4)
        self.rx_stages = deque([0] * 4)
        self.strobe_stages = deque([0] * 5)

        # bus launch register and hop sequencer
        self.count = 0
        self.bus = BUS_IDLE
        self.pending_hop = None
        self.held_hop = None
        self.load_hop = None
        self.load_edge = None
        self.map_writes = {}
        self.hop_edges = []
        self.ignored_edges = []

    # --------------------------------------------------------------------
    # Hop sequencer
    # --------------------------------------------------------------------

    def dwell_effective_count(self):
        return max(1, min(64, self.dwell_count))

    def accept(self, slots_left):
        if self.swap_pending:
            self.active_bank ^= 1
            self.dwell_pointer = 0
            self.swap_pending = False
        hop = Hop(slots_left, self.edge + 64, self.active_bank, self.dwell_pointer)
        self.dwell_pointer = (self.dwell_pointer + 1) % self.dwell_effective_count()
        return hop

    def load_dwell(self, hop):
        bank = self.dwell[hop.bank]
        entries = unpack_dwell([bank[4 * hop.pointer + w] for w in range(4)])

        # Pending maps are written from 6 cycles after the read, one entry a cycle.
        for index in range(SUBBANDS):
            writes = self.map_writes.setdefault(self.edge + 6 + index, [])
            for d in range(PORTS):
                writes.append((d, index, entries[8 * d + index]))

    def sequence(self, count, rise):
        # A hop applies at the first count-0 launch at least 64 cycles after
        # its strobe, also where the count realigns in between. slots_left
        # counts the slots as they run on and only decides which strobes name
        # the same target.
        hop = False
        if count == 0:
            for waiting in (self.pending_hop, self.held_hop):
                if waiting is not None:
                    waiting.slots_left -= 1
            if self.pending_hop is not None and self.edge >= self.pending_hop.earliest:
                hop = True
                self.hop_edges.append(self.edge)
                self.pending_hop = self.held_hop
                self.held_hop = None
                if self.pending_hop is not None:
                    self.load_hop = self.pending_hop
                    self.load_edge = self.edge + 4

        if rise:
            slots_left = 2 if count > 192 else 1
            same = [waiting for waiting in (self.pending_hop, self.held_hop)
                    if waiting is not None and waiting.slots_left == slots_left]
            if same:
                self.ignored_count = min(0xFFFF, self.ignored_count + 1)
                self.ignored_edges.append(self.edge)
            elif self.pending_hop is None:
                self.pending_hop = self.accept(slots_left)
                self.load_hop = self.pending_hop
                self.load_edge = self.edge
            else:
                # a third distinct target cannot occur, because targets never decrease
                assert self.held_hop is None
                self.held_hop = self.accept(slots_left)

        if self.load_edge == self.edge:
            self.load_edge = None
            self.load_dwell(self.load_hop)
        return hop

    # --------------------------------------------------------------------
    # Bus launch register
    # --------------------------------------------------------------------

    def launch(self):
        north = self.north_stages[-1]
        rx = self.rx_stages[-1]
        rx_sample = rx & 0xFFFFFFF
        samples = list(north) + [rx_sample]

        reference = self.slot_ref if self.slot_ref <= PHY_PORT else 0
        if (samples[reference] >> 27) & 1:
            self.count = 0
        else:
            self.count = (self.count + 1) % SLOT_CYCLES
        count = self.count
        slot_start = count == 0

        # receive lock
        check_good = (rx >> 28) == check_bits(rx_sample)
        step_good = bool((rx_sample >> 27) & 1) == slot_start
        if self.locked:
            self.locked = check_good and step_good
        else:
            self.locked = check_good and slot_start and bool((rx_sample >> 27) & 1)

        # Status counts from the first reference slot start after reset,
        # because the count runs free and the pipeline flushes until then.
        self.aligned = self.aligned or bool((samples[reference] >> 27) & 1)
        if self.aligned:
            for port, sample in enumerate(samples):
                if port == PHY_PORT and not self.locked:
                    continue
                if (sample >> 27) & 1 != slot_start or (sample >> 24) & 7 != count & 7:
                    self.port_status |= 1 << port
            if not check_good:
                self.port_status |= 1 << 6
            elif not step_good:
                self.port_status |= 1 << 5

        iq = [sample & 0xFFFFFF for sample in north]
        iq.append(rx_sample & 0xFFFFFF if self.locked else 0)

        rise = self.strobe_stages[3] and not self.strobe_stages[4]
        hop = self.sequence(count, rise)
        return tuple(iq), count & 7, slot_start, hop

    # --------------------------------------------------------------------
    # One clock cycle at the pins
    # --------------------------------------------------------------------

    def step(self, north, rx, strobe):
        """Drive the pin words of one cycle and return that cycle's outputs.

        Returns ([out0 .. out3], tx_data) as seen on the pins during the cycle,
        then advances the model through the next clock edge.
        """
        south = [partition.out for partition in self.partitions]
        tx = self.phy.output_word()
        self.edge += 1

        for destination in self.destinations:
            destination.clock(self.bus)
        for d, index, entry in self.map_writes.pop(self.edge, []):
            self.destinations[d].pending[index] = entry

        # lock lost, one edge after the lock bit falls
        if self.lock_seen and not self.locked:
            self.lock_lost = True
        self.lock_seen = self.locked

        self.bus = self.launch()
        self.north_stages.pop()
        self.north_stages.appendleft(tuple(word & 0xFFFFFFF for word in north))
        self.rx_stages.pop()
        self.rx_stages.appendleft(rx & 0xFFFFFFFF)
        self.strobe_stages.pop()
        self.strobe_stages.appendleft(1 if strobe else 0)
        return south, tx

    # --------------------------------------------------------------------
    # Register file
    # --------------------------------------------------------------------

    def apb_write(self, address, data, pstrb=0xF):
        """Apply one APB write. Returns pslverr."""
        data &= 0xFFFFFFFF
        if address & 3:
            return True
        if ADDR_DWELL0 <= address < ADDR_PARTITION:
            bank = 1 if address >= ADDR_DWELL1 else 0
            if bank == self.active_bank:
                return True
            word = (address & 0x7FF) >> 3
            shift = 32 if address & 4 else 0
            mask = 0
            for byte in range(4):
                if pstrb & (1 << byte):
                    mask |= 0xFF << (8 * byte + shift)
            old = self.dwell[bank][word]
            self.dwell[bank][word] = (old & ~mask) | ((data << shift) & mask)
            return False
        if pstrb != 0xF:
            return True
        if ADDR_PARTITION <= address < ADDR_PARTITION + 4 * PARTITION_STRIDE:
            offset = address - ADDR_PARTITION
            register = (offset % PARTITION_STRIDE) >> 2
            return self.partition_write(offset // PARTITION_STRIDE, register, data)
        if address == ADDR_SLOT_REF:
            self.slot_ref = data & 7
        elif address == ADDR_DWELL_COUNT:
            self.dwell_count = data & 0x7F
        elif address == ADDR_BANK:
            if data & 2:
                self.swap_pending = True
        elif address == ADDR_HOP_STATUS:
            self.ignored_count = 0
        elif address == ADDR_PORT_STATUS:
            self.port_status &= ~(data & 0x7F)
            if data & 0x200:
                self.lock_lost = False
        elif address == ADDR_PHY_GUARD:
            self.phy.guard = data & 0x3F
        elif address == ADDR_PHY_STATUS:
            if data & 1:
                self.phy.collision = False
        else:
            return True
        return False

    def apb_read(self, address):
        """Return (prdata, pslverr) of one APB read."""
        if address & 3:
            return 0, True
        if ADDR_DWELL0 <= address < ADDR_PARTITION:
            bank = 1 if address >= ADDR_DWELL1 else 0
            word = self.dwell[bank][(address & 0x7FF) >> 3]
            return (word >> 32 if address & 4 else word) & 0xFFFFFFFF, False
        if ADDR_PARTITION <= address < ADDR_PARTITION + 4 * PARTITION_STRIDE:
            offset = address - ADDR_PARTITION
            return self.partition_read(offset // PARTITION_STRIDE, (offset % PARTITION_STRIDE) >> 2), False
        if self.is_phy_map(address):
            return self.phy.active[(address - ADDR_PHY_MAP) >> 2], False
        values = {
            ADDR_ID:          CHIP_ID,
            ADDR_CORE_STATE:  0,
            ADDR_SLOT_REF:    self.slot_ref,
            ADDR_DWELL_COUNT: self.dwell_count,
            ADDR_BANK:        self.active_bank | (int(self.swap_pending) << 1),
            ADDR_DWELL_INDEX: self.dwell_pointer,
            ADDR_HOP_STATUS:  self.ignored_count | (int(self.pending_hop is not None) << 16)
                              | (int(self.held_hop is not None) << 17),
            ADDR_PORT_STATUS: self.port_status | (int(self.locked) << 8) | (int(self.lock_lost) << 9),
            ADDR_PHY_GUARD:   self.phy.guard,
            ADDR_PHY_STATUS:  int(self.phy.collision),
        }
        if address in values:
            return values[address], False
        return 0, True

    @staticmethod
    def is_phy_map(address):
        return ADDR_PHY_MAP <= address < ADDR_PHY_MAP + 4 * SUBBANDS

    def partition_write(self, partition, register, data):
        """Write one partition register. Returns pslverr."""
        destination = self.partitions[partition]
        o, j = divmod(register, 4)
        if register < CFG_GUARD and j < destination.ncoef:
            destination.coefficients[o][j] = signed12(data)
        elif register == CFG_GUARD:
            destination.guard = data & 0x3F
        elif register == CFG_STATUS:
            if data & 1:
                destination.collision = False
            if data & 2:
                destination.saturated = False
        elif CFG_MAP <= register < CFG_MAP + SUBBANDS:
            return True
        return False

    def partition_read(self, partition, register):
        destination = self.partitions[partition]
        o, j = divmod(register, 4)
        if register < CFG_GUARD and j < destination.ncoef:
            return destination.coefficients[o][j] & 0xFFF
        if register == CFG_GUARD:
            return destination.guard
        if register == CFG_STATUS:
            return int(destination.collision) | (int(destination.saturated) << 1)
        if CFG_MAP <= register < CFG_MAP + SUBBANDS:
            return destination.active[register - CFG_MAP]
        return 0

