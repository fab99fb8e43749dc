#!/usr/bin/env python3

import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
SRAM_NOTE = ("The SRAM arcs come from the macros' own Liberty, which exists for the typical corner only "
             "(tt_1.0_25.0, 0.7 V, 25 C) and is read unchanged at every corner. The constraints derate these "
             "arcs by 10% (0.90 early, 1.10 late) against the 5% of the cells.")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def liberty_condition(path):
    head = path.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        raise SystemExit(f"{path}: no nom_voltage or nom_temperature in its header")
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def basis(level, path):
    name = path.name
    below = " The slice's own view of the same corner stands for each of its four instances." \
        if level == "src_top" else ""
    if name.endswith(".gds"):
        text = "Routed layout with its filler cells, merged with the kit's cell layouts."
        if level == "src_top":
            text += " The slice's GDS is merged in."
        return "layout", "", text + " The SRAM macros are empty cells, because the kit has abstracts of them only."
    if name.endswith(".lef"):
        return "abstract", "", "Pins and obstructions of the final layout, with the occupied layers bloated."
    if name.endswith(".v"):
        return "netlist", "", "Final netlist without physical-only cells (taps, fill, decaps)."
    corner = next((c for c in CORNERS if name.endswith(f"_{c}.lib") or name.endswith(f"_{c}.spef")), None)
    if name.endswith(".lib"):
        return ("timing", corner, f"Timing model of the final layout at {liberty_condition(path)}, "
                "timed on the typical SPEF. Rests on the typical-only SRAM model." + below)
    if name.endswith(".spef"):
        source = "the flow's own extraction" if corner == "typical" else "extracted again with the same model"
        return ("parasitics", corner, "Nominal RC: model 0 of the kit's extraction rules, which hold no other "
                f"process corner, so the three corners are the same ({source}).")
    if name.endswith("_func.sdc") or name.endswith("_shift.sdc"):
        mode = "func" if name.endswith("_func.sdc") else "shift"
        return ("constraints", mode, "The mode's file with the shared constraints read in. It sources the "
                "sign-off's helper sdc.tcl for at_mean_arrival, which must be on the same path, and "
                "::clock_tree_built must be 1 before it is read so that the port budgets count from the propagated "
                "clock. "
                "Its SRAM derates stand in for the missing SRAM corners.")
    raise SystemExit(f"{path}: no basis known for this file")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    lines = ["Hand-off views", "==============", "",
             "Each level is delivered from its final layout as the files below. " + SRAM_NOTE, ""]
    for level in sys.argv[2:]:
        files = sorted((folder / level).iterdir())
        if not files:
            raise SystemExit(f"{folder / level}: empty")
        lines += [level, "-" * len(level), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - File", "     - View", "     - Corner or mode", "     - SHA-256 (first 16)", "     - Basis"]
        for path in files:
            view, corner, text = basis(level, path)
            lines += [f"   * - {path.name}", f"     - {view}", f"     - {corner}", f"     - {checksum(path)}",
                      f"     - {text}"]
        lines.append("")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
