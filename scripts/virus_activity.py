#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import power_ratio  # noqa: E402
import scan_sim  # noqa: E402

LANES = {"src_slice": 8, "src_top": 0}

SRAMS = {
    "src_slice": [*(f"g_lane[{lane}].u_lane.u_sram.u_macro" for lane in range(8)),
                  "u_hit_output.u_window_low.u_macro", "u_hit_output.u_window_high.u_macro",
                  *(f"u_reorder_banks.g_bank[{bank}].u_sram.u_macro" for bank in range(4)),
                  "u_rule_store.u_low.u_macro", "u_rule_store.u_high.u_macro"],
    "src_top": ["u_flow_table.u_memory0.u_macro", "u_flow_table.u_memory1.u_macro",
                *(f"u_merger.g_buffer[{buffer}].u_buffer.u_macro" for buffer in range(4))],
}

# A check advances, backs up, completes a chain or ends the row. The first two step the search depth by one, and
# the last two push a chain or row end record, so a lane's checks are the toggles of depth[0] and of the record
# write pointer's bit 0, less those of the start record pointer, which moves with the row start records alone.
CHECK_FLOPS = {"depth": "u_search.depth[0]", "records": "write_pointer[0]", "starts": "field_write_pointer[0]"}

# transfers at the level's ports are the time high of their valid, because the bench holds alert_ready high in both
# runs and the slice has no ready on dist_ and hit_.
PORTS = {
    "src_slice": {"dist_valid": "events on dist_", "hit_valid": "records on hit_"},
    "src_top": {"evt_valid": "events on evt_", "alert_valid": "alerts on alert_", "alert_ready": "alert_ready high"},
}

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class Failure(Exception):
    pass


def flop_outputs(netlist):
    outputs = {}
    for cell, name, pins in netlist.instances:
        register = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
        for pin in ("QN", "Q"):
            if pin in pins and len(pins[pin]) == 1:
                outputs[register] = pins[pin][0]
                break
    return outputs


def seconds(timescale):
    match = re.fullmatch(r"(\d+)\s*(\w+)", timescale.strip())
    if not match or match.group(2) not in UNITS:
        raise Failure(f"cannot read the timescale {timescale!r}")
    return int(match.group(1)) * UNITS[match.group(2)]


def measure(level, folder, netlist, outputs, period_ns):
    design = json.loads((ROOT / f"designs/{level}.json").read_text())
    scope = power_ratio.instance_path(design)
    marks = folder / "window.txt"
    if not marks.is_file():
        raise Failure(f"{marks} is missing")
    start = int(dict(line.split() for line in marks.read_text().splitlines() if line.strip())["open"])
    nets, duration, timescale = power_ratio.window_nets(folder, scope, start)
    cycles = duration * seconds(timescale) / (period_ns * 1e-9)
    if cycles < 1:
        raise Failure(f"the window of {folder} is shorter than a cycle")

    def net_of(register):
        if register not in outputs:
            raise Failure(f"{netlist.path} has no register {register}")
        net = outputs[register]
        if net not in nets:
            raise Failure(f"the activity in {folder} lacks {register} (net {net})")
        return nets[net]

    rows = {}
    for lane in range(LANES[level]):
        toggles = {key: net_of(f"g_lane[{lane}].u_lane.{flop}")[1] for key, flop in CHECK_FLOPS.items()}
        checks = toggles["depth"] + toggles["records"] - toggles["starts"]
        rows[f"lane {lane} checks"] = (checks / cycles, None)

    for port, text in PORTS[level].items():
        if port not in nets:
            raise Failure(f"the activity in {folder} lacks the port {port}")
        rows[text] = (nets[port][0] / duration, None)

    macros = {name: pins for cell, name, pins in netlist.instances if cell.startswith("fakeram")}
    unexpected = sorted(set(macros) - set(SRAMS[level]))
    if unexpected:
        raise Failure(f"{netlist.path} holds SRAMs that the table does not list: {', '.join(unexpected)}")
    for name in SRAMS[level]:
        if name not in macros:
            raise Failure(f"{netlist.path} has no SRAM {name}")
        shares = []
        for pin in ("ce_in", "we_in"):
            net = macros[name][pin][0]
            if net in ("1'b0", "1'b1"):
                shares.append(1.0 if net == "1'b1" else 0.0)
            elif net not in nets:
                raise Failure(f"the activity in {folder} lacks {name}/{pin} (net {net})")
            else:
                shares.append(nets[net][0] / duration)
        rows[name] = tuple(shares)
    return rows, cycles


def main():
    parser = argparse.ArgumentParser(description="lane checks and SRAM accesses of the power-ratio runs")
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=f"one of {', '.join(LANES)}; default both")
    parser.add_argument("--sustained", default="+test=sustained", help="plusargs of the sustained workload")
    parser.add_argument("--virus", default="+test=virus", help="plusargs of the power virus")
    parser.add_argument("--work", type=Path, default=Path(os.environ.get("POWER_OUT", power_ratio.BUILD / "power")))
    args = parser.parse_args()
    unknown = set(args.levels) - set(LANES)
    if unknown:
        parser.error(f"unknown level {', '.join(sorted(unknown))}")

    period_ns = json.loads((ROOT / "designs/src_top.json").read_text())["clocks"][0]["period_ns"]
    try:
        for level in args.levels or list(LANES):
            netlist = scan_sim.Netlist(power_ratio.results(level) / "6_final.v")
            outputs = flop_outputs(netlist)
            tables, cycles = {}, {}
            for role, workload in (("sustained", args.sustained), ("virus", args.virus)):
                folder = power_ratio.run_folder(args.work.resolve(), level, role, workload)
                tables[role], cycles[role] = measure(level, folder, netlist, outputs, period_ns)
            print(f"activity of {level}, share of window cycles: sustained {cycles['sustained']:.0f} cycles, "
                  f"virus {cycles['virus']:.0f} cycles")
            print(f"{'unit':<46} {'sustained':>18} {'virus':>18}")
            for unit in tables["virus"]:
                cells = []
                for role in ("sustained", "virus"):
                    share, writes = tables[role][unit]
                    cells.append(f"{100 * share:.1f}%" if writes is None else
                                 f"{100 * share:.1f}% ({100 * writes:.1f}% w)")
                print(f"{unit:<46} {cells[0]:>18} {cells[1]:>18}")
    except (Failure, power_ratio.Failure, ValueError, OSError, KeyError) as error:
        print(f"virus_activity FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
