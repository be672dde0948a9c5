"""Packet-level reference model of the Assent-MAU segment."""

import ast
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mau_pkg.sv"


class ModelError(Exception):
    pass


# Sizes and codes come from the RTL package, so that the model follows every change of it
def _literal(match):
    width, base, digits = match.groups()
    return str(int(digits.replace("_", ""), {"d": 10, "h": 16, "b": 2, "o": 8}[base.lower()]))


def _evaluate(text, known):
    text = re.sub(r"(\d+)'([dDhHbBoO])([0-9a-fA-F_]+)", _literal, text.strip())
    tree = ast.parse(text, mode="eval")

    def value(node):
        if isinstance(node, ast.Expression):
            return value(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in known:
            return known[node.id]
        if isinstance(node, ast.BinOp):
            left, right = value(node.left), value(node.right)
            operators = {ast.Add: int.__add__, ast.Sub: int.__sub__, ast.Mult: int.__mul__, ast.Div: int.__floordiv__,
                         ast.LShift: int.__lshift__}
            if type(node.op) in operators:
                return operators[type(node.op)](left, right)
        raise ValueError(text)

    return value(tree)


def read_package(path=PACKAGE):
    known = {}
    pattern = re.compile(r"^\s*localparam\s+(?:int|logic(?:\s*\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if not match or "$" in match.group(2):
            continue
        try:
            known[match.group(1)] = _evaluate(match.group(2), known)
        except (ValueError, SyntaxError) as error:
            raise ModelError(f"{path}: cannot read localparam {match.group(1)}") from error
    return known


PKG = read_package()


def _size(name):
    if name not in PKG:
        raise ModelError(f"{PACKAGE} has no localparam {name}")
    return PKG[name]


SALU_COUNT = _size("SALU_COUNT")
BANK_COUNT = _size("BANK_COUNT")
STAGE_COUNT = _size("STAGE_COUNT")
CREDIT_COUNT = _size("CREDIT_COUNT")
QUEUE_DEPTH = _size("QUEUE_DEPTH")
PHV_WORDS = _size("PHV_WORDS")
BANK_DEPTH = _size("BANK_DEPTH")
BANK_DATA_BITS = _size("BANK_DATA_BITS")
ACTION_DEPTH = _size("ACTION_DEPTH")
ACTION_INDEX_BITS = _size("ACTION_INDEX_BITS")
SLICE_BITS = _size("SLICE_BITS")
KEY_BYTES = _size("KEY_BYTES")
FLOW_TAG_BITS = _size("FLOW_TAG_BITS")
ARRIVAL_BITS = _size("ARRIVAL_BITS")
WINDOW_MAX = _size("WINDOW_MAX")
HELD_ENTRIES = _size("HELD_ENTRIES")
FLOW_FILTER_DEPTH = _size("FLOW_FILTER_DEPTH")
LOOP_REGISTERS = _size("LOOP_REGISTERS")
NODE_HUB = _size("NODE_HUB")
NODE_TOP = _size("NODE_TOP")
OP_WRITE = _size("CFG_OP_WRITE")
OP_READ = _size("CFG_OP_READ")
OP_ACK = _size("CFG_OP_ACK")
OP_DATA = _size("CFG_OP_DATA")
OP_BUSY = _size("CFG_OP_BUSY")
OP_ERROR = _size("CFG_OP_ERROR")
READ, ADD, SUB, SET, MAX, MIN, AND, OR, XOR = (_size(f"OP_{name}") for name in
                                               ("READ", "ADD", "SUB", "SET", "MAX", "MIN", "AND", "OR", "XOR"))

MASK64 = (1 << BANK_DATA_BITS) - 1
SLICE_MASK = (1 << SLICE_BITS) - 1
ROW_MASK = (1 << 240) - 1

# Pipeline positions of the plan: six cycles per stage, one edge from stage to stage
STAGE_CYCLES = 6
FIXED_LATENCY = 30
RING_WRITE_CYCLES = 5
STALE_RETURN_CYCLES = 4
STAGE_SPAN = STAGE_CYCLES * (STAGE_COUNT - 1) + 5


def stage_distance(stage):
    """L_j: edges from E_0 of stage j to E_0 of the last stage."""
    return STAGE_CYCLES * (STAGE_COUNT - 1 - stage)


PLANNED_WINDOW = tuple(stage_distance(stage) + 7 - stage for stage in range(STAGE_COUNT))

# Stage register addresses
STAGE_ID = 0x0000
STAGE_STATUS = 0x0001
BANK_MODE = 0x0002
ACTION_SELECT = 0x0003
KEY_SELECT_LO = 0x0004
KEY_SELECT_HI = 0x0005
WINDOW_BASE = 0x0010
HASH_BASE = 0x0100

# Hub and top register addresses
HUB_ID = 0x0000
HUB_STATUS = 0x0001
TAG_SELECT_LO = 0x0004
TAG_SELECT_HI = 0x0005
TAG_HASH_BASE = 0x0100
MEM_DATA_BASE = 0x0200
MEM_WRITE = 0x0210
MEM_WRITE_FIELDS = 0x00011F7F
TOP_ID = 0x0000
TOP_SCRATCH = 0x0001


def word_of(phv, word):
    return (phv >> (64 * word)) & MASK64


def with_word(phv, word, value):
    return (phv & ~(MASK64 << (64 * word))) | ((value & MASK64) << (64 * word))


def byte_of(phv, index):
    return (phv >> (8 * index)) & 0xFF


def alu_slice(opcode=READ, immediate=None, operand_word=0, update=False, phv_word=None, phv_new=True,
              reserve=False, remote_write=False, enable=True):
    """Instruction of one stateful ALU."""
    value = int(enable)
    value |= (opcode & 0xF) << 1
    if immediate is not None:
        value |= 1 << 5
        value |= (immediate & 0xFFFF) << 9
    else:
        value |= (operand_word & 0x7) << 6
    value |= int(update) << 25
    if phv_word is not None:
        value |= 1 << 26
        value |= (phv_word & 0x7) << 27
        value |= int(phv_new) << 30
    value |= int(reserve) << 31
    value |= int(remote_write) << 32
    return value


def action_row(slices):
    """Action row from {alu: slice}."""
    row = 0
    for alu, value in slices.items():
        if not 0 <= alu < SALU_COUNT:
            raise ModelError(f"ALU {alu} does not exist with SALU_COUNT {SALU_COUNT}")
        row |= (value & SLICE_MASK) << (SLICE_BITS * alu)
    return row


class Slice:
    def __init__(self, value):
        self.enable = value & 1
        self.opcode = (value >> 1) & 0xF
        self.operand_immediate = (value >> 5) & 1
        self.operand_word = (value >> 6) & 0x7
        self.immediate = (value >> 9) & 0xFFFF
        self.update = (value >> 25) & 1
        self.phv_write = (value >> 26) & 1
        self.phv_word = (value >> 27) & 0x7
        self.phv_new = (value >> 30) & 1
        self.reserve = (value >> 31) & 1
        self.remote_write = (value >> 32) & 1


def execute(opcode, old, operand):
    """New value of a stateful ALU. None stands for a word that the model does not know."""
    if opcode == SET:
        return operand
    if old is None:
        return None
    if opcode == ADD:
        return (old + operand) & MASK64
    if opcode == SUB:
        return (old - operand) & MASK64
    if opcode == MAX:
        return max(old, operand)
    if opcode == MIN:
        return min(old, operand)
    if opcode == AND:
        return old & operand
    if opcode == OR:
        return old | operand
    if opcode == XOR:
        return old ^ operand
    return old


def h3(rows, key):
    value = 0
    for bit in range(8 * KEY_BYTES):
        if (key >> bit) & 1:
            value ^= rows[bit]
    return value


class Stage:
    def __init__(self, number):
        self.number = number
        self.reset_registers()
        self.action = [None] * ACTION_DEPTH
        self.banks = [[None] * BANK_DEPTH for _ in range(BANK_COUNT)]

    def reset_registers(self):
        self.indexes = {}
        self.status = 0
        self.bank_mode = 0
        self.action_select = 8
        self.key_select = list(range(KEY_BYTES))
        self.window = [PLANNED_WINDOW[self.number]] * BANK_COUNT
        self.hash = [[1 << (bit % 7) for bit in range(8 * KEY_BYTES)] for _ in range(BANK_COUNT)]

    def is_shared(self, bank):
        return (self.bank_mode >> bank) & 1

    def key(self, phv):
        key = 0
        for k in range(KEY_BYTES):
            key |= byte_of(phv, self.key_select[k]) << (8 * k)
        return key

    def index(self, bank, phv):
        return self.index_of_key(bank, self.key(phv))

    def index_of_key(self, bank, key):
        cached = self.indexes.get((bank, key))
        if cached is None:
            cached = self.indexes[(bank, key)] = h3(self.hash[bank], key)
        return cached

    def action_index(self, phv):
        return byte_of(phv, self.action_select) & ((1 << ACTION_INDEX_BITS) - 1)

    def read(self, address):
        if address == STAGE_ID:
            return 0x5A000000 + self.number
        if address == STAGE_STATUS:
            return self.status
        if address == BANK_MODE:
            return self.bank_mode
        if address == ACTION_SELECT:
            return self.action_select
        if address in (KEY_SELECT_LO, KEY_SELECT_HI):
            first = 0 if address == KEY_SELECT_LO else 4
            return sum(self.key_select[first + k] << (8 * k) for k in range(4))
        if WINDOW_BASE <= address < WINDOW_BASE + BANK_COUNT:
            return self.window[address - WINDOW_BASE]
        if HASH_BASE <= address < HASH_BASE + 16 * BANK_COUNT:
            bank, word = divmod(address - HASH_BASE, 16)
            return sum(self.hash[bank][4 * word + k] << (8 * k) for k in range(4))
        return None

    def write(self, address, data):
        self.indexes = {}
        if address == STAGE_STATUS:
            self.status &= ~data
        elif address == BANK_MODE:
            self.bank_mode = data & ((1 << BANK_COUNT) - 1)
        elif address == ACTION_SELECT:
            self.action_select = data & 0x3F
        elif address in (KEY_SELECT_LO, KEY_SELECT_HI):
            first = 0 if address == KEY_SELECT_LO else 4
            for k in range(4):
                self.key_select[first + k] = (data >> (8 * k)) & 0x3F
        elif WINDOW_BASE <= address < WINDOW_BASE + BANK_COUNT:
            self.window[address - WINDOW_BASE] = data & 0x1F
        elif HASH_BASE <= address < HASH_BASE + 16 * BANK_COUNT:
            bank, word = divmod(address - HASH_BASE, 16)
            for k in range(4):
                self.hash[bank][4 * word + k] = (data >> (8 * k)) & 0x7F
        elif address == STAGE_ID:
            raise ModelError("the specification does not say what a write to ID answers")
        else:
            return False
        return True

    @staticmethod
    def read_mask(address):
        """Bits of a register that the model knows on a read."""
        if address == STAGE_STATUS:
            return 0x13F
        if address == BANK_MODE:
            return (1 << BANK_COUNT) - 1
        if address == ACTION_SELECT:
            return 0x3F
        if address in (KEY_SELECT_LO, KEY_SELECT_HI):
            return 0x3F3F3F3F
        if WINDOW_BASE <= address < WINDOW_BASE + BANK_COUNT:
            return 0x1F
        if HASH_BASE <= address < HASH_BASE + 16 * BANK_COUNT:
            return 0x7F7F7F7F
        return 0xFFFFFFFF


class Hub:
    def __init__(self):
        self.reset_registers()

    def reset_registers(self):
        self.status = 0
        self.tag_select = list(range(KEY_BYTES))
        self.tag_hash = [1 << (bit % FLOW_TAG_BITS) for bit in range(8 * KEY_BYTES)]
        self.mem_data = [0] * 8
        self.mem_write = 0

    def key(self, phv):
        key = 0
        for k in range(KEY_BYTES):
            key |= byte_of(phv, self.tag_select[k]) << (8 * k)
        return key

    def flow_tag(self, phv):
        return h3(self.tag_hash, self.key(phv))


class Packet:
    """One PHV as the parser sends it, with what the model expects of it."""

    def __init__(self, phv, tag):
        self.phv = phv
        self.tag = tag
        self.out = None
        self.writes = []
        self.depends_on_ring = False


class Segment:
    """The segment at packet level: configuration, memories, and the packets processed one after another in
    arrival order.

    A remote write lands after its packet and before the next one. In timed mode (a run whose windows are set
    below the planned ones) a remote write becomes visible to the packets that enter more than W(j) slots after
    its writer, which is what the design does when no reader falls inside the configured window.
    """

    def __init__(self, timed=False):
        self.stages = [Stage(number) for number in range(STAGE_COUNT)]
        self.hub = Hub()
        self.scratch = 0
        self.core_in_reset = False
        self.timed = timed
        self.pending = []
        self.last_ring_writer = {}
        self.usage = {}

    # Configuration ring
    def frame(self, node, op, address, data):
        """(response node, op, address, data, data mask) of a request."""
        if node > NODE_TOP:
            return node, op, address, data, 0xFFFFFFFF
        if self.core_in_reset:
            return node, OP_BUSY, address, 0, 0
        if op == OP_READ:
            value, mask = self.read(node, address)
            if value is None:
                return node, OP_ERROR, address, 0, 0
            return node, OP_DATA, address, value, mask
        if op == OP_WRITE:
            if not self.write(node, address, data):
                return node, OP_ERROR, address, 0, 0
            return node, OP_ACK, address, 0, 0
        raise ModelError(f"op {op} is not a request")

    def read(self, node, address):
        if node < STAGE_COUNT:
            return self.stages[node].read(address), Stage.read_mask(address)
        if node == NODE_HUB:
            hub = self.hub
            if address == HUB_ID:
                return 0x5A000000 + NODE_HUB, 0xFFFFFFFF
            if address == HUB_STATUS:
                return hub.status, 0x7F01
            if address in (TAG_SELECT_LO, TAG_SELECT_HI):
                first = 0 if address == TAG_SELECT_LO else 4
                return sum(hub.tag_select[first + k] << (8 * k) for k in range(4)), 0x3F3F3F3F
            if TAG_HASH_BASE <= address < TAG_HASH_BASE + 32:
                word = address - TAG_HASH_BASE
                return hub.tag_hash[2 * word] | (hub.tag_hash[2 * word + 1] << 16), 0xFFFFFFFF
            if MEM_DATA_BASE <= address < MEM_DATA_BASE + 8:
                return hub.mem_data[address - MEM_DATA_BASE], 0xFFFFFFFF
            if address == MEM_WRITE:
                return hub.mem_write, MEM_WRITE_FIELDS
            return None, 0
        if address == TOP_ID:
            return 0x5A000000 + NODE_TOP, 0xFFFFFFFF
        if address == TOP_SCRATCH:
            return self.scratch, 0xFFFFFFFF
        return None, 0

    def write(self, node, address, data):
        if node < STAGE_COUNT:
            return self.stages[node].write(address, data)
        if node == NODE_HUB:
            hub = self.hub
            if address == HUB_STATUS:
                hub.status &= ~(data & 1)
            elif address in (TAG_SELECT_LO, TAG_SELECT_HI):
                first = 0 if address == TAG_SELECT_LO else 4
                for k in range(4):
                    hub.tag_select[first + k] = (data >> (8 * k)) & 0x3F
            elif TAG_HASH_BASE <= address < TAG_HASH_BASE + 32:
                word = address - TAG_HASH_BASE
                hub.tag_hash[2 * word] = data & 0xFFFF
                hub.tag_hash[2 * word + 1] = (data >> 16) & 0xFFFF
            elif MEM_DATA_BASE <= address < MEM_DATA_BASE + 8:
                hub.mem_data[address - MEM_DATA_BASE] = data & 0xFFFFFFFF
            elif address == MEM_WRITE:
                hub.mem_write = data & MEM_WRITE_FIELDS
                self.memory_write(data)
            else:
                return False
            return True
        if address == TOP_SCRATCH:
            self.scratch = data & 0xFFFFFFFF
            return True
        return False

    def memory_write(self, data):
        address = data & 0x7F
        stage = self.stages[(data >> 8) & 0x3]
        bank = (data >> 10) & 0x7
        words = self.hub.mem_data
        if (data >> 16) & 1:
            if bank >= BANK_COUNT:
                raise ModelError("the specification does not say what a write to a bank that does not exist does")
            stage.banks[bank][address] = words[0] | (words[1] << 32)
            self.last_ring_writer.pop((stage.number, bank, address), None)
        else:
            if address >= ACTION_DEPTH:
                raise ModelError("action row out of range")
            row = sum(words[w] << (32 * w) for w in range(8))
            stage.action[address] = row & ROW_MASK

    def power_on(self):
        """Both resets together: every configuration register takes its reset value, memories are kept."""
        for stage in self.stages:
            stage.reset_registers()
        self.hub.reset_registers()
        self.scratch = 0

    def core_reset(self, uncertain):
        """Configuration and memories are kept. What a dropped packet may have written becomes unknown."""
        for packet in uncertain:
            for stage, bank, index in packet.writes:
                self.stages[stage].banks[bank][index] = None
        self.pending = []

    # Packets
    def flow_tag(self, phv):
        return self.hub.flow_tag(phv)

    def commit_pending(self, slot):
        keep = []
        for entry in self.pending:
            stage, bank, index, value, visible, writer = entry
            if visible <= slot:
                self.stages[stage].banks[bank][index] = value
                self.last_ring_writer[(stage, bank, index)] = writer
            else:
                keep.append(entry)
        self.pending = keep

    def note_use(self, packet, stage, bank, index, written):
        uses = self.usage.setdefault((stage, bank, index), [set(), set()])
        uses[0].add(packet.tag)
        if written:
            uses[1].add(packet.tag)

    def process(self, packet, slot=None):
        """Run one packet through every stage and return its output PHV.

        The first reserving read of a SHARED bank is the packet's reservation, and the first remote-write bit
        after it (lowest stage, then lowest ALU) gives the one WRITE to it. A reservation with no remote-write bit
        after it writes nothing. Every later reserve bit is a plain read and every later remote-write bit does
        nothing.
        """
        if self.core_in_reset:
            raise ModelError("a packet was sent while the core is in reset")
        if self.timed:
            self.commit_pending(slot)
        phv = packet.phv
        reservation = None
        remote = None
        packet.writes = []
        for stage in self.stages:
            row = stage.action[stage.action_index(phv)]
            if row is None:
                raise ModelError(f"stage {stage.number} uses action row {stage.action_index(phv)}, which was never written")
            slices = [Slice(row >> (SLICE_BITS * alu)) for alu in range(BANK_COUNT)]
            old = [None] * BANK_COUNT
            new = [None] * BANK_COUNT
            key = stage.key(phv)
            index = [stage.index_of_key(bank, key) for bank in range(BANK_COUNT)]

            # Reads and the reservation
            for bank, alu in enumerate(slices):
                if not alu.enable:
                    continue
                old[bank] = stage.banks[bank][index[bank]]
                if stage.is_shared(bank):
                    self.check_timed_read(stage.number, bank, index[bank], slot)
                    if (stage.number, bank, index[bank]) in self.last_ring_writer and alu.phv_write:
                        packet.depends_on_ring = True
                if alu.reserve and stage.is_shared(bank) and reservation is None:
                    reservation = (stage.number, bank, index[bank])

            # ALUs and the write slot
            for bank, alu in enumerate(slices):
                if not alu.enable:
                    continue
                operand = alu.immediate if alu.operand_immediate else word_of(phv, alu.operand_word)
                new[bank] = execute(alu.opcode, old[bank], operand)
                if alu.remote_write and reservation is not None and remote is None:
                    remote = (reservation, new[bank])

            # LOCAL updates and PHV write-back
            written = phv
            for bank, alu in enumerate(slices):
                if not alu.enable:
                    continue
                local_update = alu.update and not stage.is_shared(bank)
                self.note_use(packet, stage.number, bank, index[bank], local_update)
                if local_update:
                    stage.banks[bank][index[bank]] = new[bank]
                    packet.writes.append((stage.number, bank, index[bank]))
                if alu.phv_write:
                    value = new[bank] if alu.phv_new else old[bank]
                    if value is None:
                        raise ModelError(f"stage {stage.number} ALU {bank} writes a word that the model does not know into the PHV")
                    written = with_word(written, alu.phv_word, value)
            phv = written

        if remote is not None:
            (stage, bank, index), value = remote
            packet.writes.append((stage, bank, index))
            self.note_use(packet, stage, bank, index, True)
            if self.timed:
                self.pending.append((stage, bank, index, value, slot + PLANNED_WINDOW[stage] + 1, (packet, slot)))
            else:
                self.stages[stage].banks[bank][index] = value
                self.last_ring_writer[(stage, bank, index)] = packet
        packet.out = phv
        return phv

    def check_timed_read(self, stage, bank, index, slot):
        if not self.timed:
            return
        for entry_stage, entry_bank, entry_index, _, _, (_, writer_slot) in self.pending:
            if (entry_stage, entry_bank, entry_index) == (stage, bank, index):
                distance = slot - writer_slot
                if 1 <= distance <= self.stages[stage].window[bank]:
                    raise ModelError("a timed read falls inside the configured window, so its packet would be stale")
