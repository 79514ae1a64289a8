#!/usr/bin/env python3
"""Writes the M1 to M7 technology LEF and the platform copy that the flow reads."""

import argparse
import os
import re
import sys
from pathlib import Path

# LAYERS ABOVE M7
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def trim_lef(text):
    """Drops every LAYER, VIA and VIARULE block that names a removed layer."""
    kept = []
    block = []
    block_name = None
    dropped = []
    for line in text.splitlines(keepends=True):
        if block_name is None:
            start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if start:
                block_name = start.group(2)
                block_kind = start.group(1)
                block = [line]
                continue
            kept.append(line)
            continue
        block.append(line)
        if re.match(rf"^\s*END\s+{re.escape(block_name)}\s*$", line):
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M))
            if block_kind == "LAYER":
                layers.add(block_name)
            if layers & REMOVED_LAYERS:
                dropped.append(f"{block_kind} {block_name}")
            else:
                kept.extend(block)
            block_name = None
    if block_name is not None:
        raise SystemExit(f"tech_setup: block {block_name} has no END")
    return "".join(kept), dropped


def link(target, name):
    if name.is_symlink() or name.exists():
        name.unlink()
    name.symlink_to(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/tech")
    arguments = parser.parse_args()

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = flow_home / "platforms" / "asap7"
    tech_lef = kit / "lef" / "asap7_tech_1x_201209.lef"
    if not tech_lef.is_file():
        sys.exit(f"tech_setup: no technology LEF at {tech_lef}")
    platform = Path(arguments.out).resolve() / "asap7"

    # TECHNOLOGY LEF
    text, dropped = trim_lef(tech_lef.read_text())
    for layer in REMOVED_LAYERS:
        if re.search(rf"^\s*LAYER\s+{layer}\b", text, re.M):
            sys.exit(f"tech_setup: layer {layer} is still named in the trimmed LEF")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "V6"):
        if not re.search(rf"^LAYER\s+{layer}\s*$", text, re.M):
            sys.exit(f"tech_setup: layer {layer} is missing from the trimmed LEF")
    (platform / "lef").mkdir(parents=True, exist_ok=True)
    trimmed = platform / "lef" / "asap7_tech_m7.lef"
    trimmed.write_text(text)

    # PLATFORM COPY
    # Libraries, cell LEFs and GDS are linked so that every path still resolves into the kit.
    for folder in ("lib", "gds", "yoSys", "verilog", "drc"):
        link(kit / folder, platform / folder)
    for lef in sorted((kit / "lef").glob("*.lef")):
        if lef.name != tech_lef.name:
            link(lef, platform / "lef" / lef.name)
    for name in ("liberty_suppressions.tcl", "fastroute.tcl", "rcx_patterns.rules", "constraints.sdc"):
        link(kit / name, platform / name)

    config = (kit / "config.mk").read_text()
    config = config.replace("$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef", "$(PLATFORM_DIR)/lef/asap7_tech_m7.lef")
    if "asap7_tech_m7.lef" not in config:
        sys.exit("tech_setup: TECH_LEF line not found in the platform config")
    (platform / "config.mk").write_text(config)

    (platform / "openRoad" / "pdn").mkdir(parents=True, exist_ok=True)
    link(kit / "openRoad" / "tapcell.tcl", platform / "openRoad" / "tapcell.tcl")
    for pdn in (kit / "openRoad" / "pdn").iterdir():
        link(pdn, platform / "openRoad" / "pdn" / pdn.name)
    tracks = [line for line in (kit / "openRoad" / "make_tracks.tcl").read_text().splitlines(keepends=True)
              if not re.match(r"^make_tracks\s+(Pad|M8|M9)\b", line)]
    (platform / "openRoad" / "make_tracks.tcl").write_text("".join(tracks))

    resistance = [line for line in (kit / "setRC.tcl").read_text().splitlines(keepends=True)
                  if not re.search(r"-(layer|via)\s+(V7|V8|M8|M9)\b", line)]
    (platform / "setRC.tcl").write_text("".join(resistance))

    # KLAYOUT TECHNOLOGY
    (platform / "KLayout").mkdir(exist_ok=True)
    lyt = (kit / "KLayout" / "asap7.lyt").read_text()
    lyt = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{platform / 'KLayout'}</base-path>", lyt)
    lyt = re.sub(r"<lef-files>.*?</lef-files>", f"<lef-files>{trimmed}</lef-files>", lyt)
    (platform / "KLayout" / "asap7.lyt").write_text(lyt)
    link(kit / "KLayout" / "asap7.lyp", platform / "KLayout" / "asap7.lyp")

    print(f"tech_setup: {trimmed} without {', '.join(dropped)}")


if __name__ == "__main__":
    main()
