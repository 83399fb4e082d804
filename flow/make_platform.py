#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_platform.py
# Builds the seven-layer ASAP7 platform from the kit
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree

REMOVED_ROUTING = {"M8", "M9", "Pad"}
REMOVED_CUTS = {"V7", "V8", "V9"}
REMOVED = REMOVED_ROUTING | REMOVED_CUTS

# GDS layer numbers of V7, M8, V8, M9 and V9
REMOVED_GDS = {75, 80, 85, 90, 95}

TECH_LEF_KIT = "lef/asap7_tech_1x_201209.lef"
TECH_LEF_OUT = "lef/asap7_tech_7lm.lef"

EDITED = [
    TECH_LEF_KIT,
    "config.mk",
    "setRC.tcl",
    "fastroute.tcl",
    "openRoad/make_tracks.tcl",
    "openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl",
    "openRoad/pdn/BLOCKS_grid_strategy.tcl",
    "openRoad/pdn/BLOCK_grid_strategy.tcl",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
]

# The other flow's settings are left out, because they still name M8 and M9.
SKIPPED = ("openlane/",)

WORD = re.compile(r"\b(" + "|".join(sorted(REMOVED)) + r")\b")


def read(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def assert_clean(name, text, comment="#"):
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split(comment, 1)[0] if comment else line
        if WORD.search(code):
            sys.exit(f"make_platform: {name}:{number} still names a removed layer: {line.strip()}")


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

def edit_tech_lef(text):
    lines = text.splitlines(keepends=True)
    kept = []
    dropped = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not match:
            kept.append(line)
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while not re.match(r"^END\s+" + re.escape(name) + r"\b", lines[end]):
            end += 1
        block = lines[index:end + 1]
        layers = set(re.findall(r"^\s+LAYER\s+(\S+)\s*;", "".join(block), re.M))
        if (kind == "LAYER" and name in REMOVED) or (kind != "LAYER" and layers & REMOVED):
            dropped.append(f"{kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    result = "".join(kept)
    assert_clean(TECH_LEF_OUT, result)
    return result, dropped


# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

def edit_config(text):
    text = text.replace(os.path.basename(TECH_LEF_KIT), os.path.basename(TECH_LEF_OUT))
    text = re.sub(r"^export MIN_ROUTING_LAYER\s+\?=.*$",
                  "export MIN_ROUTING_LAYER       = M2", text, flags=re.M)
    text = re.sub(r"^export MAX_ROUTING_LAYER\s+\?=.*$",
                  "export MAX_ROUTING_LAYER       = M7", text, flags=re.M)
    if "MAX_ROUTING_LAYER       = M7" not in text:
        sys.exit("make_platform: config.mk has no MAX_ROUTING_LAYER to set")
    assert_clean("config.mk", text)
    return text


def drop_lines(name, text, pattern):
    kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
    result = "".join(kept)
    assert_clean(name, result)
    return result


def edit_rc(text):
    return drop_lines("setRC.tcl", text, r"-(layer|via)\s+(M8|M9|V7|V8|V9|Pad)\b")


def edit_tracks(text):
    return drop_lines("make_tracks.tcl", text, r"^\s*make_tracks\s+(M8|M9|Pad)\b")


def check_unchanged(name, text):
    assert_clean(name, text)
    return text


# ----------------------------------------------------------------------
# KLayout technology and layer properties
# ----------------------------------------------------------------------

def edit_lyt(text):
    def trim_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = [entry for entry in entries
                if entry.split(":")[0].strip().split(".")[0] not in REMOVED]
        return "<layer-map>layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.+?)\)</layer-map>", trim_map, text)
    text = re.sub(r"^\s*<connection>[^<]*\b(M8|M9|V7|V8|V9|Pad)\b[^<]*</connection>\n", "",
                  text, flags=re.M)
    text = re.sub(r"^\s*<symbols>(M8|M9|V7|V8|V9|Pad)=[^<]*</symbols>\n", "", text, flags=re.M)
    text = text.replace(os.path.basename(TECH_LEF_KIT), os.path.basename(TECH_LEF_OUT))
    assert_clean("asap7.lyt", text, comment=None)
    return text


def edit_lyp(text):
    root = ElementTree.fromstring(text)
    for parent in [root] + list(root.iter()):
        for child in list(parent):
            if child.tag != "properties":
                continue
            source = child.findtext("source") or ""
            layer = source.split("/")[0]
            if layer.isdigit() and int(layer) in REMOVED_GDS:
                parent.remove(child)
    ElementTree.indent(root, space=" ")
    result = '<?xml version="1.0" encoding="utf-8"?>\n' + ElementTree.tostring(root, encoding="unicode") + "\n"
    for source in re.findall(r"<source>(\d+)/", result):
        if int(source) in REMOVED_GDS:
            sys.exit(f"make_platform: asap7.lyp still shows layer {source}")
    return result


# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

def linked_files(kit):
    found = []
    for folder, _, names in os.walk(kit):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), kit)
            if relative not in EDITED and not relative.startswith(SKIPPED):
                found.append(relative)
    return sorted(found)


def digest(kit, links):
    hasher = hashlib.sha256()
    hasher.update(read(os.path.abspath(__file__)).encode())
    for relative in EDITED:
        hasher.update(relative.encode())
        with open(os.path.join(kit, relative), "rb") as handle:
            hasher.update(handle.read())
    for relative in links:
        hasher.update(relative.encode())
    return hasher.hexdigest()


def build(kit, out):
    staging = out + ".new"
    shutil.rmtree(staging, ignore_errors=True)

    links = linked_files(kit)
    for relative in links:
        target = os.path.join(staging, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        os.symlink(os.path.join(kit, relative), target)

    tech, dropped = edit_tech_lef(read(os.path.join(kit, TECH_LEF_KIT)))
    write(os.path.join(staging, TECH_LEF_OUT), tech)
    print("make_platform: removed " + ", ".join(dropped))

    editors = {
        "config.mk": edit_config,
        "setRC.tcl": edit_rc,
        "fastroute.tcl": lambda text: check_unchanged("fastroute.tcl", text),
        "openRoad/make_tracks.tcl": edit_tracks,
        "KLayout/asap7.lyt": edit_lyt,
        "KLayout/asap7.lyp": edit_lyp,
    }
    for relative in EDITED:
        if relative == TECH_LEF_KIT:
            continue
        text = read(os.path.join(kit, relative))
        editor = editors.get(relative, lambda text, name=relative: check_unchanged(name, text))
        write(os.path.join(staging, relative), editor(text))

    return staging, links


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform/asap7_7lm")
    arguments = parser.parse_args()

    kit = os.path.abspath(arguments.kit)
    out = os.path.abspath(arguments.out)
    stamp = os.path.join(out, ".inputs.sha256")

    expected = digest(kit, linked_files(kit))
    if os.path.exists(stamp) and read(stamp).strip() == expected:
        print(f"make_platform: {out} is up to date")
        return

    staging, _ = build(kit, out)
    write(os.path.join(staging, ".inputs.sha256"), expected + "\n")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    os.rename(staging, out)
    print(f"make_platform: built {out}")


if __name__ == "__main__":
    main()
