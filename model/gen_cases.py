import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gqr_model as gm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
OUTPUT = ROOT / "tb" / "gqr_tb_cases.svh"

BEGIN, MEMORY, FILL_ERROR, AXI_ERROR, WRITE, READ, MESSAGE, DRAIN, WAIT, EXPECT, FILL_LATENCY, END = range(1, 13)
PORTS = {"cmd": 0, "prq": 1}


class CaseError(Exception):
    pass


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


class CaseRun:
    """One case turned into bench steps, with the model's expectations."""

    def __init__(self, index, case):
        self.index = index
        self.case = case
        self.name = case["name"]
        self.block = gm.Block()
        self.steps = []
        self.messages = 0
        self.in_flight = False
        self.reads = []

    def step(self, op, a=0, b=0, line=0):
        self.steps.append((op, a, b, line))

    # memory
    def resolve(self, spec):
        memory = self.block.memory
        if "address" in spec:
            return number(spec["address"])
        if "st" in spec:
            return gm.st_address(self.block.st_base, number(spec["st"]))
        sid, ssid = (number(x) for x in spec.get("s2", spec.get("cd", [0, 0])))
        st = memory.read(gm.st_address(self.block.st_base, sid), 16)
        ipa = gm.ipa_of(st, ssid)
        s2_at = gm.s2_address(st, ipa)
        if "s2" in spec:
            return s2_at
        return gm.cd_address(memory.read(s2_at, 8), ipa)

    def apply_memory(self, section):
        memory = self.block.memory
        before = dict(memory.lines)
        for entry in section.get("streams", []):
            value = gm.st_entry(number(entry.get("valid", 1)), number(entry["vmid"]), number(entry["s2base"]),
                                number(entry["cdptr"]), number(entry.get("other", 0)))
            memory.write(gm.st_address(self.block.st_base, number(entry["sid"])), 16, value)
        for entry in section.get("stage2", []):
            address = self.resolve({"s2": [entry["sid"], entry["ssid"]]}) if "sid" in entry else number(
                entry["address"])
            memory.write(address, 8, gm.s2_entry(number(entry.get("valid", 1)), number(entry["ppn"]),
                                                 number(entry.get("other", 0))))
        for entry in section.get("cds", []):
            address = self.resolve({"cd": [entry["sid"], entry["ssid"]]}) if "sid" in entry else number(
                entry["address"])
            memory.write(address, 16, gm.cd_entry(number(entry.get("valid", 1)), number(entry["queue"]),
                                                  number(entry.get("asid", 0)), number(entry.get("s1base", 0))))
        for entry in section.get("raw", []):
            memory.write(number(entry["address"]), number(entry["bytes"]), number(entry["value"]))
        for line in sorted(memory.lines):
            if before.get(line) != memory.lines[line]:
                self.step(MEMORY, line, 0, memory.lines[line])

    # registers
    def write(self, address, value):
        if self.in_flight and address != gm.REGISTERS["INV"] and address != gm.REGISTERS["INV_SSID"]:
            raise CaseError(f"{self.name}: a register write with messages in flight meets them in a free order")
        if address == gm.REGISTERS["INV"]:
            self.in_flight = False
        err = self.block.write_register(address, value)
        if err:
            raise CaseError(f"{self.name}: the write of {value:#x} to {address:#x} is refused")
        self.step(WRITE, address, value)

    def read(self, address, expect=None):
        if self.in_flight:
            raise CaseError(f"{self.name}: a read of {address:#x} with messages in flight is not determined")
        value, mask, err = self.block.read_register(address)
        if err:
            raise CaseError(f"{self.name}: no register at {address:#x}")
        if expect is not None and (value & mask) != (number(expect) & mask):
            raise CaseError(f"{self.name}: the model reads {value:#x} at {address:#x}, the case says {expect}")
        self.reads.append((address, value, mask))
        self.step(READ, address, value, mask)

    def drain(self):
        mixed = self.block.drain()
        if mixed:
            raise CaseError(f"{self.name}: queues {mixed} take messages of both ports between two drains")
        self.in_flight = False
        self.step(DRAIN)

    def check_counters(self):
        for name in ("MSG_COUNT", "WRITE_COUNT", "DROP_COUNT", "FETCH_COUNT", "ERR_COUNT", "ERR_LOG0", "ERR_LOG1"):
            self.read(gm.REGISTERS[name])
        touched = sorted({w.queue for w in self.block.writes} | {
            q for q, queue in enumerate(self.block.queues) if queue.drops or queue.overflow})
        for queue in touched:
            for name in ("QPROD", "QWIDX", "QSTAT"):
                self.read(gm.register_address(name, queue))

    def message(self, spec):
        port = PORTS[spec.get("port", "cmd")]
        sid = number(spec["sid"])
        ssid = number(spec["ssid"])
        self.messages += 1
        payload = number(spec.get("payload", (self.index << 16) | self.messages))
        data = sid | (ssid << 16) | ((payload & ((1 << 92) - 1)) << 36)
        outcome = self.block.message(port, data)
        self.in_flight = True
        self.step(MESSAGE, port, 0, data)
        if outcome.write is not None:
            self.step(EXPECT, outcome.write.queue, outcome.write.address, outcome.write.data)

    def run(self):
        case = self.case
        self.step(BEGIN, self.index)
        self.step(FILL_LATENCY, number(case.get("fill_latency", 10)))
        st_base = number(case.get("st_base", 0))
        self.write(gm.REGISTERS["ST_BASE_LO"], st_base & 0xFFFFFFF0)
        self.write(gm.REGISTERS["ST_BASE_HI"], (st_base >> 32) & 0xFFFF)
        self.apply_memory(case.get("memory", {}))
        for queue in case.get("queues", []):
            q = number(queue["queue"])
            base = number(queue["base"])
            self.write(gm.register_address("QBASE_LO", q), base & 0xFFFFFFC0)
            self.write(gm.register_address("QBASE_HI", q), (base >> 32) & 0xFFFF)
            config = (number(queue["vmid"]) << 16) | (number(queue.get("log2size", 15)) << 4) | number(
                queue.get("enable", 1))
            self.write(gm.register_address("QCFG", q), config)
        if case.get("enable", True):
            self.write(gm.REGISTERS["CTRL"], 1)
        for item in case["steps"]:
            self.run_step(item)
        self.block.drain()
        self.step(END)
        return self

    def run_step(self, item):
        if "message" in item:
            self.message(item["message"])
        elif "messages" in item:
            for spec in item["messages"]:
                self.message(spec)
        elif "drain" in item:
            self.drain()
        elif "check" in item:
            self.check_counters()
        elif "write" in item:
            self.write(self.address(item["write"]), number(item["value"]))
        elif "read" in item:
            self.read(self.address(item["read"]), item.get("expect"))
        elif "memory" in item:
            if self.in_flight:
                raise CaseError(f"{self.name}: the tables change with messages in flight")
            self.apply_memory(item["memory"])
        elif "fill_error" in item:
            address = self.resolve(item["fill_error"])
            if item.get("set", True):
                self.block.fill_errors.add(address >> 5)
            else:
                self.block.fill_errors.discard(address >> 5)
            self.step(FILL_ERROR, address >> 5, int(item.get("set", True)))
        elif "write_error" in item:
            spec = item["write_error"]
            queue = self.block.queues[number(spec["queue"])]
            address = (queue.base() + (number(spec["index"]) % (1 << queue.log2size)) * 16) & gm.MASK48
            self.block.write_errors.add(address)
            self.step(AXI_ERROR, address)
        elif "invalidate" in item:
            spec = item["invalidate"]
            key = number(spec.get("sid", spec.get("vmid", 0)))
            self.write(gm.REGISTERS["INV_SSID"], number(spec.get("ssid", 0)))
            self.write(gm.REGISTERS["INV"], (key << 16) | number(spec["kind"]))
        elif "wait" in item:
            self.step(WAIT, number(item["wait"]))
        elif "fill_latency" in item:
            self.step(FILL_LATENCY, number(item["fill_latency"]))
        else:
            raise CaseError(f"{self.name}: unknown step {item}")

    @staticmethod
    def address(name):
        if isinstance(name, list):
            return gm.register_address(name[0], number(name[1]))
        return gm.register_address(name)


def load_cases():
    return [json.loads(path.read_text()) for path in sorted(CASES.glob("*.json"))]


def run_cases(cases=None):
    cases = load_cases() if cases is None else cases
    return [CaseRun(index, case).run() for index, case in enumerate(cases)]


def render(runs):
    lines = [
        "  // Generated by model/gen_cases.py from tests/cases/*.json with the reference model in model/gqr_model.py.",
        "  // Edit the cases and run the generator again; do not edit this file.",
        "  function automatic void load_cases();",
    ]
    for run in runs:
        lines.append(f'    case_names.push_back("{run.name}");')
        for op, a, b, line in run.steps:
            lines.append(f"    case_steps.push_back('{{{op}, 64'h{a:x}, 64'h{b:x}, 256'h{line:x}}});")
    lines.append("  endfunction")
    return "\n".join(lines) + "\n"


def main():
    text = render(run_cases())
    if "--check" in sys.argv[1:]:
        if not OUTPUT.exists() or OUTPUT.read_text() != text:
            print(f"{OUTPUT.relative_to(ROOT)} is not what the cases give; run model/gen_cases.py")
            return 1
        return 0
    OUTPUT.write_text(text)
    print(f"wrote {OUTPUT.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
