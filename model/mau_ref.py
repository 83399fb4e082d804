# --------------------------------------------------------------------
# mau_ref.py
# Transaction-level reference model of mau_cluster
# --------------------------------------------------------------------

from dataclasses import dataclass, field

NUM_BLOCKS = 12
ROWS = 256
MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1

CRC_A_POLY = 0x04C11DB7
CRC_B_POLY = 0x1EDC6F41

ROLE_OFF = 0
ROLE_WAY = 1
ROLE_ACTION = 2
ROLE_STATEFUL = 3

# global register addresses
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_STAGE = 0x0004
ADDR_SALU_CTRL = (0x0008, 0x000A)
ADDR_SALU_COMPARE = (0x0009, 0x000B)

STATUS_CORE_RESET = 1 << 0
STATUS_ROLE_ERROR = 1 << 1
STATUS_SALU_SPACING = (1 << 2, 1 << 3)
STATUS_ACCESS_TIMEOUT = 1 << 4
STATUS_BITS = 0x1F

ACCESS_TIMEOUT_CYCLES = 1024

BLK_CFG0_MASK = 0x00FF1F13
BLK_CFG1_MASK = 0x3F1F73FF
SALU_CTRL_MASK = 0x000107FF


# --------------------------------------------------------------------
# Hash
# --------------------------------------------------------------------

def crc32_key(key, poly, width=48):
    crc = MASK32
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (key >> i)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= poly
    return crc


def crc_a(key):
    return crc32_key(key, CRC_A_POLY)


def crc_b(key):
    return crc32_key(key, CRC_B_POLY)


def row_slice(crc, offset):
    return (crc >> offset) & 0xFF


# --------------------------------------------------------------------
# Register and beat records
# --------------------------------------------------------------------

@dataclass
class Beat:
    valid: bool = False
    key: int = 0
    profile: int = 0
    sidx: int = 0
    operand: int = 0


@dataclass
class Access:
    we: bool
    addr: int
    wdata: int = 0


@dataclass
class Result:
    e_valid: int = 0
    e_hit: int = 0
    e_action_ptr: int = 0
    e_action_data: int = 0
    e_stateful: int = 0
    rdata: int = None
    dropped: tuple = (False, False)


@dataclass
class BlockConfig:
    cfg0: int = 0
    cfg1: int = 0

    @property
    def role(self):
        return self.cfg0 & 0x3

    @property
    def hash_select(self):
        return (self.cfg0 >> 4) & 0x1

    @property
    def offset(self):
        return (self.cfg0 >> 8) & 0x1F

    @property
    def profile(self):
        return (self.cfg0 >> 16) & 0xFF

    @property
    def version_mask(self):
        return self.cfg1 & 0xFF

    @property
    def entry_bits(self):
        return (32, 64, 128, 128)[(self.cfg1 >> 8) & 0x3]

    @property
    def start_lane(self):
        return (self.cfg1 >> 12) & 0x7

    @property
    def action_bank(self):
        return (self.cfg1 >> 16) & 0xF

    @property
    def owner(self):
        return (self.cfg1 >> 20) & 0x1

    @property
    def stateful_bank(self):
        return (self.cfg1 >> 24) & 0x3F


@dataclass
class AluConfig:
    ctrl: int = 0
    compare: int = 0

    @property
    def profile(self):
        return self.ctrl & 0xFF

    @property
    def opcode(self):
        return (self.ctrl >> 8) & 0x7

    @property
    def enable(self):
        return (self.ctrl >> 16) & 0x1


@dataclass
class Config:
    blocks: list = field(default_factory=list)
    alus: list = field(default_factory=list)

    @classmethod
    def reset(cls, num_blocks):
        return cls([BlockConfig() for _ in range(num_blocks)],
                   [AluConfig(), AluConfig()])


# --------------------------------------------------------------------
# Datapath functions
# --------------------------------------------------------------------

def alu_result(opcode, old, operand, compare):
    if opcode == 0:
        return (old + operand) & MASK32
    if opcode == 1:
        return (old - operand) & MASK32
    if opcode == 2:
        return min(old, operand)
    if opcode == 3:
        return max(old, operand)
    if opcode == 4:
        return operand if old == compare else old
    return old


def lane_of(word, lane):
    return (word >> (32 * lane)) & MASK32


def with_lane(word, lane, value):
    shift = 32 * lane
    return (word & ~(MASK32 << shift) & MASK128) | ((value & MASK32) << shift)


def place_lanes(value, bits, start_lane):
    data = 0
    for i in range(bits // 32):
        lane = (start_lane + i) % 8
        data |= ((value >> (32 * i)) & MASK32) << (32 * lane)
    return data


def action_split(ptr, bits):
    """Bank bits, row and entry index of an action pointer."""
    if bits == 32:
        return (ptr >> 10) & 0x3, (ptr >> 2) & 0xFF, ptr & 0x3
    if bits == 64:
        return (ptr >> 9) & 0x7, (ptr >> 1) & 0xFF, ptr & 0x1
    return (ptr >> 8) & 0xF, ptr & 0xFF, 0


def action_bank_match(bank_bits, block_bank, bits):
    width = {32: 2, 64: 3, 128: 4}[bits]
    return bank_bits == block_bank & ((1 << width) - 1)


def sidx_fields(sidx):
    return (sidx >> 10) & 0x3F, (sidx >> 2) & 0xFF, sidx & 0x3


# --------------------------------------------------------------------
# Cluster
# --------------------------------------------------------------------

class MauRef:
    def __init__(self, num_blocks=NUM_BLOCKS):
        self.num_blocks = num_blocks
        self.mem = [[0] * ROWS for _ in range(num_blocks)]
        self.staging = [0, 0, 0, 0]
        self.status = STATUS_CORE_RESET
        self.canonical = Config.reset(num_blocks)
        self.active = Config.reset(num_blocks)
        self.pending = []
        self.beat_index = 0
        self.executed_last = [False, False]
        self.requested_last = [False, False]
        self.stateful_access_last = None

    # core reset: configuration off, pipeline empty, macros and staging kept
    def reset_core(self):
        self.status = STATUS_CORE_RESET
        self.canonical = Config.reset(self.num_blocks)
        self.active = Config.reset(self.num_blocks)
        self.pending = []
        self.executed_last = [False, False]
        self.requested_last = [False, False]
        self.stateful_access_last = None

    # ----------------------------------------------------------------
    # Beat
    # ----------------------------------------------------------------

    def beat(self, beat=None, access=None):
        """Process the next beat, with a register access riding it."""
        beat = beat or Beat()
        index = self.beat_index
        self.beat_index += 1

        still_pending = []
        for effective, apply in self.pending:
            if effective <= index:
                apply(self.active)
            else:
                still_pending.append((effective, apply))
        self.pending = still_pending

        config = self.active
        result = Result()
        ops = self._alu_ops(beat, config)

        if self.stateful_access_last is not None:
            alu, last_index = self.stateful_access_last
            if last_index == index - 1 and ops[alu]:
                raise ValueError("stateful access followed by an operation of its ALU")
        self.stateful_access_last = None

        if access is not None:
            result.rdata = self._serve(access, beat, ops, index)

        if beat.valid:
            result.e_valid = 1
            self._lookup(beat, config, result)
            self._stateful(beat, config, ops, result)
        else:
            self.executed_last = [False, False]
        self.requested_last = ops

        return result

    def idle(self, count=1):
        for _ in range(count):
            self.beat()

    def _alu_ops(self, beat, config):
        if not beat.valid:
            return [False, False]
        return [bool(alu.enable) and alu.profile == beat.profile for alu in config.alus]

    # ----------------------------------------------------------------
    # Lookup and action data
    # ----------------------------------------------------------------

    def _lookup(self, beat, config, result):
        crcs = (crc_a(beat.key), crc_b(beat.key))
        hit_ptr = None
        for block, cfg in enumerate(config.blocks):
            if cfg.role != ROLE_WAY or cfg.profile != beat.profile:
                continue
            row = row_slice(crcs[cfg.hash_select], cfg.offset)
            word = self.mem[block][row]
            for entry in range(2):
                bits = (word >> (64 * entry)) & ((1 << 64) - 1)
                valid = (bits >> 63) & 1
                version = (bits >> 60) & 0x7
                ptr = (bits >> 48) & 0xFFF
                key = bits & ((1 << 48) - 1)
                if valid and key == beat.key and (cfg.version_mask >> version) & 1:
                    hit_ptr = ptr
                    break
            if hit_ptr is not None:
                break

        if hit_ptr is None:
            return

        result.e_hit = 1
        result.e_action_ptr = hit_ptr
        data = 0
        for block, cfg in enumerate(config.blocks):
            if cfg.role != ROLE_ACTION or cfg.profile != beat.profile:
                continue
            bits = cfg.entry_bits
            bank_bits, row, entry = action_split(hit_ptr, bits)
            if not action_bank_match(bank_bits, cfg.action_bank, bits):
                continue
            value = (self.mem[block][row] >> (bits * entry)) & ((1 << bits) - 1)
            data |= place_lanes(value, bits, cfg.start_lane)
        result.e_action_data = data

    # ----------------------------------------------------------------
    # Stateful ALUs
    # ----------------------------------------------------------------

    def _stateful(self, beat, config, ops, result):
        bank, row, lane = sidx_fields(beat.sidx)
        executed = [False, False]
        dropped = [False, False]
        stateful = 0
        for alu in range(2):
            if not ops[alu]:
                continue
            if self.executed_last[alu]:
                dropped[alu] = True
                self.status |= STATUS_SALU_SPACING[alu]
                continue
            executed[alu] = True
            blocks = [b for b, cfg in enumerate(config.blocks)
                      if cfg.role == ROLE_STATEFUL and cfg.owner == alu
                      and cfg.stateful_bank == bank]
            old = 0
            for block in blocks:
                old |= lane_of(self.mem[block][row], lane)
            alu_cfg = config.alus[alu]
            new = alu_result(alu_cfg.opcode, old, beat.operand, alu_cfg.compare)
            for block in blocks:
                self.mem[block][row] = with_lane(self.mem[block][row], lane, new)
            stateful |= old
        result.e_stateful = stateful
        result.dropped = tuple(dropped)
        self.executed_last = executed

    # ----------------------------------------------------------------
    # Register port
    # ----------------------------------------------------------------

    def _serve(self, access, beat, ops, index):
        addr = access.addr & 0xFFFF
        region = addr >> 14
        if region == 0:
            return self._global(access, addr & 0x3FFF)
        if region == 1:
            return self._block_config(access, addr & 0x3FFF)
        if region == 3:
            return self._table(access, addr & 0x3FFF, beat, ops, index)
        return 0

    def _global(self, access, index):
        if access.we:
            data = access.wdata & MASK32
            if index == ADDR_STATUS:
                self.status &= ~data & STATUS_BITS
            elif ADDR_STAGE <= index < ADDR_STAGE + 4:
                self.staging[index - ADDR_STAGE] = data
            elif index in ADDR_SALU_CTRL:
                alu = ADDR_SALU_CTRL.index(index)
                self._write_config(lambda c, a=alu, v=data & SALU_CTRL_MASK:
                                   setattr(c.alus[a], "ctrl", v))
            elif index in ADDR_SALU_COMPARE:
                alu = ADDR_SALU_COMPARE.index(index)
                self._write_config(lambda c, a=alu, v=data:
                                   setattr(c.alus[a], "compare", v))
            return 0

        if index == ADDR_ID:
            return 0x4D430100 | self.num_blocks
        if index == ADDR_STATUS:
            return self.status
        if ADDR_STAGE <= index < ADDR_STAGE + 4:
            return self.staging[index - ADDR_STAGE]
        if index in ADDR_SALU_CTRL:
            return self.canonical.alus[ADDR_SALU_CTRL.index(index)].ctrl
        if index in ADDR_SALU_COMPARE:
            return self.canonical.alus[ADDR_SALU_COMPARE.index(index)].compare
        return 0

    def _block_config(self, access, index):
        block = (index >> 4) & 0xF
        register = index & 0xF
        if index >> 8 or block >= self.num_blocks or register > 1:
            return 0
        current = self.canonical.blocks[block]

        if not access.we:
            return current.cfg0 if register == 0 else current.cfg1

        if register == 0:
            value = access.wdata & BLK_CFG0_MASK
            old_role = current.role
            new_role = value & 0x3
            if old_role != ROLE_OFF and new_role != ROLE_OFF and old_role != new_role:
                self.status |= STATUS_ROLE_ERROR
                return 0
            after = BlockConfig(value, current.cfg1)
        else:
            value = access.wdata & BLK_CFG1_MASK
            after = BlockConfig(current.cfg0, value)
            if current.role == ROLE_STATEFUL and (after.owner != current.owner
                                                  or after.stateful_bank != current.stateful_bank):
                self.status |= STATUS_ROLE_ERROR
                return 0

        # one stateful block for each owner and bank
        if after.role == ROLE_STATEFUL:
            for other, cfg in enumerate(self.canonical.blocks):
                if other != block and cfg.role == ROLE_STATEFUL and cfg.owner == after.owner \
                        and cfg.stateful_bank == after.stateful_bank:
                    self.status |= STATUS_ROLE_ERROR
                    return 0

        name = "cfg0" if register == 0 else "cfg1"
        self._write_config(lambda c, b=block, n=name, v=value: setattr(c.blocks[b], n, v))
        return 0

    # A configuration write riding beat X reaches readback at once and the
    # lookups from beat X + 2.
    def _write_config(self, apply):
        apply(self.canonical)
        self.pending.append((self.beat_index + 1, apply))

    def _table(self, access, index, beat, ops, beat_index):
        block = (index >> 10) & 0xF
        row = (index >> 2) & 0xFF
        lane = index & 0x3
        if block >= self.num_blocks:
            return 0
        cfg = self.canonical.blocks[block]

        if cfg.role == ROLE_STATEFUL:
            if ops[cfg.owner] or self.requested_last[cfg.owner]:
                raise ValueError("stateful access on a beat next to an operation of its ALU")
            self.stateful_access_last = (cfg.owner, beat_index)
            if access.we:
                self.mem[block][row] = with_lane(self.mem[block][row], lane, access.wdata)
                return 0
            return lane_of(self.mem[block][row], lane)

        if cfg.role != ROLE_OFF and (lane == 3 or not access.we):
            if beat.valid and beat.profile == cfg.profile:
                raise ValueError("table access on a beat of the block's own profile")

        if access.we:
            self.staging[lane] = access.wdata & MASK32
            if lane == 3:
                word = 0
                for i in range(4):
                    word |= self.staging[i] << (32 * i)
                self.mem[block][row] = word
            return 0
        return lane_of(self.mem[block][row], lane)

    # An access that found no free beat in ACCESS_TIMEOUT_CYCLES is
    # cancelled: no effect, read data 0.
    def cancel(self, access):
        self.status |= STATUS_ACCESS_TIMEOUT
        return 0

    # ----------------------------------------------------------------
    # Slot rule of the register port
    # ----------------------------------------------------------------

    def leaves_free(self, access, before, beat, after):
        """True if beat leaves the target of access free, given its neighbours."""
        addr = access.addr & 0xFFFF
        if addr >> 14 != 3:
            return True
        block = (addr >> 10) & 0xF
        lane = addr & 0x3
        if block >= self.num_blocks:
            return True
        cfg = self.canonical.blocks[block]
        if cfg.role == ROLE_OFF:
            return True
        if cfg.role in (ROLE_WAY, ROLE_ACTION):
            if access.we and lane != 3:
                return True
            return not beat.valid or beat.profile != cfg.profile
        alu = cfg.owner
        config = self.active
        return not any(self._alu_ops(b or Beat(), config)[alu]
                       for b in (before, beat, after))
