#!/usr/bin/env python3
import argparse
import pathlib
import sys

# each crossing path: (text in the port, text in the copy, net, width)
CROSSINGS = [
    (".d       (core_ack_q)", ".d       (core_ack_crossing)", "core_ack", 1),
    (".d       (core_busy_q)", ".d       (core_busy_crossing)", "core_busy", 1),
    (".d       (reg_request_q)", ".d       (reg_request_crossing)", "reg_request", 1),
    ("access_write_q <= request_write_q;", "access_write_q <= request_write_crossing;", "request_write", 1),
    ("access_addr_q <= request_addr_q;", "access_addr_q <= request_addr_crossing;", "request_addr", 10),
    ("access_wdata_q <= request_wdata_q;", "access_wdata_q <= request_wdata_crossing;", "request_wdata", 32),
    ("reg_rdata_q <= response_rdata_q;", "reg_rdata_q <= response_rdata_crossing;", "response_rdata", 32),
    ("reg_err_q <= response_err_q;", "reg_err_q <= response_err_crossing;", "response_err", 1),
]

# faults that the bench must find
FAULTS = {
    # the acknowledge and busy copies reset to 0, so a reset register side sees an idle core at once
    "sync_reset_zero": [(".RESET_VALUE (1'b1)\n  ) u_ack_sync", ".RESET_VALUE (1'b0)\n  ) u_ack_sync"),
                        (".RESET_VALUE (1'b1)\n  ) u_busy_sync", ".RESET_VALUE (1'b0)\n  ) u_busy_sync")],
    # busy left out of the idle test
    "ack_only": [("assign core_idle = !ack_synced && !busy_synced;", "assign core_idle = !ack_synced;")],
}


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"port_copies: '{old}' found {text.count(old)} times, not once ({what})")
    return text.replace(old, new)


def delayed(text):
    declarations = []
    for old, new, net, width in CROSSINGS:
        text = replace_once(text, old, new, net)
        vector = "" if width == 1 else f"[{width - 1}:0] "
        delay = "`FIELD_NS" if net.startswith(("request_", "response_")) else "`CROSSING_NS"
        declarations.append(f"  logic {vector}{net}_crossing;\n"
                            f"  always @({net}_q) {net}_crossing <= #({delay}) {net}_q;\n")
    anchor = "  logic        retire;\n"
    # the held fields take the crossing delay unless FIELD_NS is given
    header = "`ifndef FIELD_NS\n`define FIELD_NS `CROSSING_NS\n`endif\n"
    return header + replace_once(text, anchor, anchor + "".join(declarations), "declarations")


def main():
    parser = argparse.ArgumentParser(description="Copies of the register port: crossings delayed, and planted faults.")
    parser.add_argument("--port", type=pathlib.Path, default=pathlib.Path("rtl/gqr_reg_port.sv"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    text = arguments.port.read_text()
    arguments.out.mkdir(parents=True, exist_ok=True)

    (arguments.out / "gqr_reg_port_delayed.sv").write_text(delayed(text))
    for name, edits in FAULTS.items():
        faulty = text
        for old, new in edits:
            faulty = replace_once(faulty, old, new, name)
        (arguments.out / f"gqr_reg_port_{name}.sv").write_text(faulty)


if __name__ == "__main__":
    main()
