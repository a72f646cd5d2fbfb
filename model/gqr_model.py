from dataclasses import dataclass

MASK48 = (1 << 48) - 1
MISS_ENTRIES = 8
STAGING_SLOTS = 128
QUEUES = 64
ID_VALUE = 0x47515203

# causes of drops and logged errors
ST_INVALID = 1
CD_INVALID = 2
S2_INVALID = 3
FILL_ERROR = 4
WRONG_VMID = 5
QUEUE_DISABLED = 6
WRITE_ERROR = 7
UNEXPECTED_FILL = 8
QUEUE_FULL = "full"
FILL_IDS = 32

# axi_awprot
PROT_NON_SECURE = 0b010
PROT_SECURE = 0b000

REGISTERS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "CONFIG": 0x00C,
    "ST_BASE_LO": 0x010,
    "ST_BASE_HI": 0x014,
    "INV": 0x020,
    "INV_SSID": 0x024,
    "ERR_LOG0": 0x030,
    "ERR_LOG1": 0x034,
    "ERR_COUNT": 0x038,
    "MSG_COUNT": 0x040,
    "WRITE_COUNT": 0x044,
    "DROP_COUNT": 0x048,
    "FETCH_COUNT": 0x04C,
    "MBIST": 0x050,
}

QUEUE_REGISTERS = {
    "QBASE_LO": 0x00,
    "QBASE_HI": 0x04,
    "QCFG": 0x08,
    "QPROD": 0x0C,
    "QCONS": 0x10,
    "QSTAT": 0x14,
    "QWIDX": 0x18,
}


def register_address(name, queue=None):
    """Byte offset of a register given as NAME or as a queue register with its queue."""
    if name in REGISTERS:
        return REGISTERS[name]
    if name in QUEUE_REGISTERS and queue is not None and 0 <= queue < QUEUES:
        return 0x800 + 32 * queue + QUEUE_REGISTERS[name]
    raise KeyError(f"no register {name} {queue}")


class Memory:
    """Sparse little-endian memory, kept as 32-byte lines."""

    def __init__(self):
        self.lines = {}

    def read(self, address, count):
        value = 0
        for i in range(count):
            byte_address = (address + i) & MASK48
            line = self.lines.get(byte_address >> 5, 0)
            value |= ((line >> (8 * (byte_address & 31))) & 0xFF) << (8 * i)
        return value

    def write(self, address, count, value):
        for i in range(count):
            byte_address = (address + i) & MASK48
            shift = 8 * (byte_address & 31)
            line = self.lines.get(byte_address >> 5, 0)
            line = (line & ~(0xFF << shift)) | (((value >> (8 * i)) & 0xFF) << shift)
            self.lines[byte_address >> 5] = line

    def copy(self):
        other = Memory()
        other.lines = dict(self.lines)
        return other


# descriptor layouts
def _merge(other, fixed, fields):
    return (other & ~fixed) | fields


def st_entry(valid, vmid, s2base, cdptr, other=0):
    fixed = 1 | (0xFFFF << 16) | (((1 << 36) - 1) << 48) | (((1 << 44) - 1) << 84)
    fields = (valid & 1) | ((vmid & 0xFFFF) << 16) | ((s2base & ((1 << 36) - 1)) << 48) | (
        (cdptr & ((1 << 44) - 1)) << 84)
    return _merge(other & ((1 << 128) - 1), fixed, fields)


def s2_entry(valid, ppn, other=0):
    fixed = 1 | (((1 << 36) - 1) << 12)
    return _merge(other & ((1 << 64) - 1), fixed, (valid & 1) | ((ppn & ((1 << 36) - 1)) << 12))


def cd_entry(valid, queue, asid=0, s1base=0):
    return (valid & 1) | ((queue & 63) << 8) | ((asid & 0xFFFF) << 16) | ((s1base & ((1 << 36) - 1)) << 76)


def st_address(st_base, sid):
    return (st_base + sid * 16) & MASK48


def ipa_of(st, ssid):
    cdptr = (st >> 84) & ((1 << 44) - 1)
    return (cdptr * 16 + ssid * 16) & MASK48


def s2_address(st, ipa):
    s2base = (st >> 48) & ((1 << 36) - 1)
    return (s2base * 4096 + (ipa >> 12) * 8) & MASK48


def cd_address(s2, ipa):
    return ((((s2 >> 12) & ((1 << 36) - 1)) << 12) | (ipa & 0xFFF)) & MASK48


@dataclass
class Queue:
    base_lo: int = 0
    base_hi: int = 0
    enable: int = 0
    log2size: int = 0
    vmid: int = 0
    widx: int = 0
    prod: int = 0
    cons: int = 0
    drops: int = 0
    overflow: int = 0

    def base(self):
        return ((self.base_hi & 0xFFFF) << 32) | (self.base_lo & 0xFFFFFFC0)

    def full(self):
        return ((self.widx - self.cons) & 0xFFFF) >= (1 << self.log2size)

    def address(self):
        return (self.base() + (self.widx % (1 << self.log2size)) * 16) & MASK48


@dataclass
class Write:
    queue: int
    address: int
    data: int
    strobe: int
    port: int
    message: int
    prot: int


@dataclass
class Error:
    cause: int
    queue: int = 0
    sid: int = 0
    ssid: int = 0
    fill_id: int = 0


@dataclass
class Outcome:
    """What became of one message: a write, or a drop with its cause (0 for a full queue)."""

    message: int
    port: int
    write: Write = None
    cause: int = None


@dataclass
class ErrorLog:
    valid: int = 0
    lost: int = 0
    entry: Error = None
    certain: bool = True
    # a cleared or uncertain log may still hold cause 8, so bit 7 is then not fixed
    unexpected_seen: bool = False


class Block:
    """The block as software and its neighbours see it, one message at a time in arbiter order.

    The model has no cycles: a drain, after which every message is written or dropped and every response is back,
    is a step of its own, and the error log and QPROD move only there.
    The end of a memory test, with the initialization after it, is a step of its own too.
    """

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.fill_errors = set()
        self.write_errors = set()
        self.reset()

    # resets
    def reset(self):
        self.ctrl = 0
        self.secure = 0
        self.test_running = False
        self.st_base = 0
        self.inv = 0
        self.inv_ssid = 0
        self.mbist = 0
        self.queues = [Queue() for _ in range(QUEUES)]
        self.log = ErrorLog()
        self.err_count = 0
        self.msg_count = 0
        self.write_count = 0
        self.drop_count = 0
        self.fetch_count = 0
        self.fetch_certain = True
        self.st_cache = {}
        self.cd_cache = {}
        self.s2_cache = {}
        self.open_writes = []
        self.group_errors = []
        self.group_failed_lines = {}
        self.group_ports = {}
        self.writes = []
        self.outcomes = []

    # descriptor walk; the caches count only for the fetch count
    def _fetch(self, address):
        """One fill request; returns True when the fill fails."""
        line = address >> 5
        if line in self.group_failed_lines:
            # a second miss on a line that failed in this group may merge with the first fetch or make its own
            self.fetch_certain = False
        self.fetch_count = (self.fetch_count + 1) & 0xFFFFFFFF
        if line in self.fill_errors:
            self.group_failed_lines[line] = True
            return True
        return False

    def lookup(self, sid, ssid):
        """Returns (cause, vmid, queue) for one message, cause 0 when every descriptor is valid."""
        address = st_address(self.st_base, sid)
        if sid in self.st_cache:
            st = self.st_cache[sid]
        else:
            if self._fetch(address):
                return FILL_ERROR, 0, 0
            st = self.memory.read(address, 16)
            if not st & 1:
                self.group_failed_lines[address >> 5] = True
                return ST_INVALID, 0, 0
            self.st_cache[sid] = st
        vmid = (st >> 16) & 0xFFFF
        if (sid, ssid) in self.cd_cache:
            cd = self.cd_cache[(sid, ssid)]
            return 0, vmid, (cd >> 8) & 63
        ipa = ipa_of(st, ssid)
        s2_at = s2_address(st, ipa)
        page = (vmid, ipa >> 12)
        if page in self.s2_cache:
            s2 = self.s2_cache[page]
        else:
            if self._fetch(s2_at):
                return FILL_ERROR, vmid, 0
            s2 = self.memory.read(s2_at, 8)
            if not s2 & 1:
                self.group_failed_lines[s2_at >> 5] = True
                return S2_INVALID, vmid, 0
            self.s2_cache[page] = s2
        cd_at = cd_address(s2, ipa)
        if self._fetch(cd_at):
            return FILL_ERROR, vmid, 0
        cd = self.memory.read(cd_at, 16)
        if not cd & 1:
            self.group_failed_lines[cd_at >> 5] = True
            return CD_INVALID, vmid, 0
        self.cd_cache[(sid, ssid)] = cd
        return 0, vmid, (cd >> 8) & 63

    # one message, as the arbiter takes it
    def message(self, port, data):
        if self.test_running:
            raise ValueError("ingress accepts no message during a memory test")
        sid = data & 0xFFFF
        ssid = (data >> 16) & 0xFFFFF
        self.msg_count = (self.msg_count + 1) & 0xFFFFFFFF
        cause, vmid, queue_number = self.lookup(sid, ssid)
        outcome = Outcome(message=data, port=port)
        queue = self.queues[queue_number]
        if cause == 0:
            if not queue.enable:
                cause = QUEUE_DISABLED
            elif queue.vmid != vmid:
                cause = WRONG_VMID
            self.group_ports.setdefault(queue_number, set()).add(port)
        if cause == 0 and queue.full():
            self.drop_count = (self.drop_count + 1) & 0xFFFFFFFF
            queue.drops = min(queue.drops + 1, 0xFFFF)
            queue.overflow = 1
            outcome.cause = QUEUE_FULL
        elif cause == 0:
            address = queue.address()
            upper = (address >> 4) & 1
            write = Write(queue=queue_number, address=address, data=data << (128 * upper),
                          strobe=0xFFFF0000 if upper else 0x0000FFFF, port=port, message=data,
                          prot=PROT_SECURE if self.secure else PROT_NON_SECURE)
            queue.widx = (queue.widx + 1) & 0xFFFF
            self.open_writes.append(write)
            self.writes.append(write)
            outcome.write = write
        else:
            self.drop_count = (self.drop_count + 1) & 0xFFFFFFFF
            outcome.cause = cause
            logged_queue = queue_number if cause in (WRONG_VMID, QUEUE_DISABLED) else 0
            self.group_errors.append(Error(cause=cause, queue=logged_queue, sid=sid, ssid=ssid))
        self.outcomes.append(outcome)
        return outcome

    # a fill response with an id of MISS_ENTRIES or more, or for a slot with no request outstanding
    def unexpected_fill(self, fill_id):
        """Taken and discarded at the fill port; only logged and counted."""
        if not 0 <= fill_id < FILL_IDS:
            raise ValueError(f"fill_rsp_id {fill_id} is wider than the port")
        self.group_errors.append(Error(cause=UNEXPECTED_FILL, fill_id=fill_id))

    # every message done and every response back
    def drain(self):
        for write in self.open_writes:
            queue = self.queues[write.queue]
            queue.prod = (queue.prod + 1) & 0xFFFF
            self.write_count = (self.write_count + 1) & 0xFFFFFFFF
            if write.address in self.write_errors:
                self.group_errors.append(Error(cause=WRITE_ERROR, queue=write.queue))
        self.open_writes = []
        mixed = [q for q, ports in self.group_ports.items() if len(ports) > 1]
        for error in self.group_errors:
            self.err_count = min(self.err_count + 1, 0xFFFF)
        if self.group_errors:
            if self.log.valid:
                self.log.lost = 1
            else:
                self.log = ErrorLog(valid=1, lost=int(len(self.group_errors) > 1), entry=self.group_errors[0],
                                    certain=len(self.group_errors) == 1,
                                    unexpected_seen=any(e.cause == UNEXPECTED_FILL for e in self.group_errors))
        self.group_errors = []
        self.group_failed_lines = {}
        self.group_ports = {}
        return mixed

    def busy(self):
        return bool(self.open_writes) or bool(self.group_errors) or bool(self.group_ports)

    def writes_stopped(self):
        """ENABLE is 0, STATUS.IDLE is 1 and no memory test runs, so no write can be in flight."""
        return not self.ctrl & 1 and not self.busy() and not self.test_running

    # end of the memory test and the initialization after it
    def end_memory_test(self, failing=0):
        failing &= 0xFFF
        self.test_running = False
        self.mbist = 0x2 | (0x4 if failing else 0) | (failing << 16)
        self.queues = [Queue() for _ in range(QUEUES)]
        self.st_cache.clear()
        self.cd_cache.clear()
        self.s2_cache.clear()

    # invalidation: waits for every earlier message, then removes the entries
    def invalidate(self, kind, key, ssid):
        self.drain()
        if kind == 0:
            self.st_cache.clear()
            self.cd_cache.clear()
            self.s2_cache.clear()
        elif kind == 1:
            self.st_cache.pop(key, None)
            self.cd_cache = {entry: value for entry, value in self.cd_cache.items() if entry[0] != key}
        elif kind == 2:
            self.cd_cache.pop((key, ssid), None)
        else:
            self.s2_cache = {entry: value for entry, value in self.s2_cache.items() if entry[0] != key}

    # register port
    def write_register(self, address, value):
        """Returns reg_err."""
        value &= 0xFFFFFFFF
        if self.test_running and (address >= 0x800 or address == REGISTERS["INV"]):
            # queue registers and INV wait until the test ends
            self.end_memory_test()
        if address >= 0x800:
            queue = self.queues[(address - 0x800) >> 5]
            offset = address & 0x1F
            if offset == 0x00:
                queue.base_lo = value & 0xFFFFFFC0
            elif offset == 0x04:
                queue.base_hi = value & 0xFFFF
            elif offset == 0x08:
                queue.enable = value & 1
                queue.log2size = (value >> 4) & 15
                queue.vmid = value >> 16
            elif offset == 0x10:
                queue.cons = value & 0xFFFF
            elif offset == 0x14:
                if value & (1 << 16):
                    queue.drops = 0
                    queue.overflow = 0
            elif offset not in (0x0C, 0x18):
                return True
            return False
        if address == REGISTERS["CTRL"]:
            secure = (value >> 1) & 1
            refused = secure != self.secure and not self.writes_stopped()
            if not refused:
                self.secure = secure
            self.ctrl = value & 1
            return refused
        elif address == REGISTERS["ST_BASE_LO"]:
            self.st_base = (self.st_base & ~0xFFFFFFF0) | (value & 0xFFFFFFF0)
        elif address == REGISTERS["ST_BASE_HI"]:
            self.st_base = (self.st_base & 0xFFFFFFFF) | ((value & 0xFFFF) << 32)
        elif address == REGISTERS["INV"]:
            self.inv = value & 0xFFFF0003
            self.invalidate(value & 3, value >> 16, self.inv_ssid)
        elif address == REGISTERS["INV_SSID"]:
            self.inv_ssid = value & 0xFFFFF
        elif address == REGISTERS["ERR_LOG0"]:
            self.log.valid = 0
            self.log.lost = 0
        elif address == REGISTERS["MBIST"]:
            if value & 1:
                if not self.writes_stopped():
                    return True
                self.mbist = 0x1
                self.test_running = True
        elif address not in REGISTERS.values():
            return True
        return False

    def read_register(self, address):
        """Returns (value, mask of the bits that the specification fixes, reg_err), read after a drain."""
        full = 0xFFFFFFFF
        if self.test_running and address >= 0x800:
            self.end_memory_test()
        if address >= 0x800:
            queue = self.queues[(address - 0x800) >> 5]
            offset = address & 0x1F
            values = {
                0x00: queue.base_lo,
                0x04: queue.base_hi,
                0x08: (queue.vmid << 16) | (queue.log2size << 4) | queue.enable,
                0x0C: queue.prod,
                0x10: queue.cons,
                0x14: (queue.overflow << 16) | queue.drops,
                0x18: queue.widx,
            }
            if offset not in values:
                return 0, full, True
            return values[offset], full, False
        if address == REGISTERS["ID"]:
            return ID_VALUE, full, False
        if address == REGISTERS["CTRL"]:
            return (self.secure << 1) | self.ctrl, full, False
        if address == REGISTERS["STATUS"]:
            if self.test_running:
                # IDLE is not fixed while the test runs and the block initializes after it
                return 0x3, full & ~1, False
            return 1, full, False
        if address == REGISTERS["CONFIG"]:
            return (STAGING_SLOTS << 8) | MISS_ENTRIES, full, False
        if address == REGISTERS["ST_BASE_LO"]:
            return self.st_base & 0xFFFFFFF0, full, False
        if address == REGISTERS["ST_BASE_HI"]:
            return self.st_base >> 32, full, False
        if address == REGISTERS["INV"]:
            return self.inv, full, False
        if address == REGISTERS["INV_SSID"]:
            return self.inv_ssid, full, False
        if address == REGISTERS["ERR_LOG0"]:
            value = self.log.valid | (self.log.lost << 1)
            mask = 0x0000C00F
            entry = self.log.entry
            if self.log.valid and self.log.certain and entry is not None:
                value |= entry.cause << 4
                mask |= 0xF0
                if entry.cause in (WRONG_VMID, QUEUE_DISABLED, WRITE_ERROR):
                    value |= entry.queue << 8
                    mask |= 0x3F00
                if entry.cause == UNEXPECTED_FILL:
                    value |= entry.fill_id << 8
                    mask |= 0x3F00
                if 1 <= entry.cause <= 6:
                    value |= entry.sid << 16
                    mask |= 0xFFFF0000
            elif not self.log.unexpected_seen:
                mask |= 0x80
            return value, mask, False
        if address == REGISTERS["ERR_LOG1"]:
            entry = self.log.entry
            if self.log.valid and self.log.certain and entry is not None and 2 <= entry.cause <= 6:
                return entry.ssid, full, False
            return 0, 0xFFF00000, False
        if address == REGISTERS["ERR_COUNT"]:
            return self.err_count, full, False
        if address == REGISTERS["MSG_COUNT"]:
            return self.msg_count, full, False
        if address == REGISTERS["WRITE_COUNT"]:
            return self.write_count, full, False
        if address == REGISTERS["DROP_COUNT"]:
            return self.drop_count, full, False
        if address == REGISTERS["FETCH_COUNT"]:
            return self.fetch_count, full if self.fetch_certain else 0, False
        if address == REGISTERS["MBIST"]:
            return self.mbist, full, False
        return 0, full, True
