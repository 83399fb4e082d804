#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_floorplan.py
# Floorplan, scan and layer targets on a placed database
# --------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

RESULTS = "build/flow/results/asap7/mau_cluster/base"

# The die is sized for 46% on the synthesized netlist. Taps and the SDFH
# swap add about 1.3 points before placement and port buffers a little
# more, so the window reaches 3 points above the target and 1 below. The
# starting utilization is judged on the floorplan's database when one is
# given, because the repair after placement adds buffers by the slew
# margin (3.4% of cell area on the third pass).
UTILIZATION_TARGET = 46.0
UTILIZATION_BELOW  = 1.0
UTILIZATION_ABOVE  = 3.0
ASPECT_TARGET      = 2.0
ASPECT_TOLERANCE   = 0.005
SLVT_LIMIT         = 35.0
CHANNEL_MIN        = 10.0
GAP_MIN            = 2.0
SCAN_PORTS         = 24
SCAN_MAX_LENGTH    = 400
FIRST_STAGE        = "*.first_stage*"
PIN_SIDES          = [("w_*", "west"), ("e_*", "east"), ("cfg_*", "south"), ("clk_*", "south"),
                      ("rst_*", "south"), ("scan_*", "south")]
FORBIDDEN_LAYERS   = ["M8", "M9", "V7", "V8", "V9", "Pad"]

results = []


def record(name, passed, figure):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name:<14} {figure}")


def finish():
    failed = [name for name, passed in results if not passed]
    if failed:
        print(f"FLOORPLAN CHECK FAIL: {', '.join(failed)}")
    else:
        print(f"FLOORPLAN CHECK PASS: {len(results)} checks")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


# --------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# --------------------------------------------------------------------
# Database helpers
# --------------------------------------------------------------------

def microns(value, dbu):
    return value / dbu


def is_physical(master_name):
    return re.match(r"(FILLER|DECAP|TAPCELL)", master_name) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_of(net, cache):
    start = net.getName()
    if start in cache:
        return cache[start]
    inversions = 0
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                clock = bterm.getName() + ("~" if inversions % 2 else "")
                cache[start] = clock
                return clock
        driver = driver_of(net)
        if driver is None:
            raise ValueError(f"clock net {net.getName()} has no driver")
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICGx"):
            net = inst.findITerm("CLK").getNet()
            continue
        source = single_input(inst)
        if source is None or not re.match(r"(BUF|HB|INV|CKINV)", master):
            raise ValueError(f"clock net {net.getName()} driven by {master}")
        if "INV" in master:
            inversions += 1
        net = source.getNet()
    raise ValueError(f"clock trace from {start} does not end")


def scan_source(net):
    # Walks back from a scan input through repair buffers to the flop or
    # port that drives it. An inverter would make the parity stale.
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = driver_of(net)
        if driver is None:
            return ("none", net.getName())
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and driver.getMTerm().getName() == "QN":
            return ("flop", inst.getName())
        if re.match(r"(BUF|HB)", master):
            net = single_input(inst).getNet()
            continue
        return ("cell", f"{inst.getName()} ({master})")
    return ("none", net.getName())


def output_source(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return ("none", port)
    return scan_source_from_output(bterm.getNet())


def scan_source_from_output(net):
    driver = driver_of(net)
    for _ in range(32):
        if driver is None:
            return ("none", net.getName())
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and driver.getMTerm().getName() == "QN":
            return ("flop", inst.getName())
        if re.match(r"(BUF|HB)", master):
            driver = driver_of(single_input(inst).getNet())
            continue
        return ("cell", f"{inst.getName()} ({master})")
    return ("none", net.getName())


# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

def check_utilization(block, dbu, ceiling=None):
    core = block.getCoreArea()
    core_area = microns(core.dx(), dbu) * microns(core.dy(), dbu)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        used += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
    utilization = 100.0 * used / core_area
    low = UTILIZATION_TARGET - UTILIZATION_BELOW
    high = UTILIZATION_TARGET + UTILIZATION_ABOVE if ceiling is None else ceiling
    record("utilization", low <= utilization <= high,
           f"{utilization:.2f}% of {core_area:.0f} um2 core (cells, taps, macros; "
           f"target {UTILIZATION_TARGET:.0f}%, window {low:.0f} to {high:.0f}%)")


def check_aspect(block, dbu):
    die = block.getDieArea()
    width = microns(die.dx(), dbu)
    height = microns(die.dy(), dbu)
    aspect = width / height
    record("die aspect", abs(aspect / ASPECT_TARGET - 1.0) <= ASPECT_TOLERANCE,
           f"{width:.3f} x {height:.3f} um, {aspect:.4f}:1 (target 2:1 within {100 * ASPECT_TOLERANCE:.1f}%)")


def macros_of(block):
    return sorted([inst for inst in block.getInsts() if inst.getMaster().isBlock()],
                  key=lambda inst: inst.getBBox().xMin())


def check_keepouts(block, dbu, settings):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    zones = []
    for macro in macros_of(block):
        box = macro.getBBox()
        zones.append((macro.getName(), box.xMin() - halo_x * dbu, box.yMin() - halo_y * dbu,
                      box.xMax() + halo_x * dbu, box.yMax() + halo_y * dbu))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} in {name}")
                break
    figure = f"{len(intruders)} cells within {halo_x} x {halo_y} um of {len(zones)} macros"
    if intruders:
        figure += f" (first: {intruders[0]})"
    record("keep-outs", len(zones) > 0 and not intruders, figure)


def check_pin_sides(block):
    die = block.getDieArea()
    wrong = []
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        box = bterm.getBBox()
        if side is None:
            wrong.append(f"{name} has no side")
            continue
        at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not at[side] or box.area() == 0:
            wrong.append(f"{name} not on the {side} edge")
        counts[side] = counts.get(side, 0) + 1
    figure = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    if wrong:
        figure += f"; {len(wrong)} wrong (first: {wrong[0]})"
    record("pin sides", not wrong and counts, figure)


def check_macro_rows(block, dbu, settings):
    macros = macros_of(block)
    expected = int(settings.get("NUM_BLOCKS", "12"))
    problems = []
    if len(macros) != expected:
        problems.append(f"{len(macros)} macros, {expected} expected")
    if len({macro.getBBox().yMin() for macro in macros}) > 1:
        problems.append("macros not in one row")
    for pair in range(len(macros) // 2):
        left = macros[2 * pair]
        right = macros[2 * pair + 1]
        if left.getOrient() != "MY" or right.getOrient() != "R0":
            problems.append(f"pair {pair} is {left.getOrient()}/{right.getOrient()}")
    if len(macros) % 2:
        problems.append("odd macro count")
    channels = [microns(macros[2 * pair + 1].getBBox().xMin() - macros[2 * pair].getBBox().xMax(), dbu)
                for pair in range(len(macros) // 2)]
    gaps = [microns(macros[2 * pair + 2].getBBox().xMin() - macros[2 * pair + 1].getBBox().xMax(), dbu)
            for pair in range(len(macros) // 2 - 1)]
    if channels and min(channels) < CHANNEL_MIN:
        problems.append(f"channel of {min(channels):.3f} um")
    if gaps and min(gaps) < GAP_MIN - 0.001:
        problems.append(f"back-to-back gap of {min(gaps):.3f} um")
    core = block.getCoreArea()
    for macro in macros:
        box = macro.getBBox()
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append(f"{macro.getName()} outside the core")
    figure = f"{len(macros)} macros in {len(macros) // 2} facing pairs (left MY, right R0)"
    if channels:
        figure += f", channels {min(channels):.3f} um and more (minimum {CHANNEL_MIN:.0f})"
    if gaps:
        figure += f", gaps {min(gaps):.3f} um and more (minimum {GAP_MIN:.0f})"
    if problems:
        figure += f"; {problems[0]}"
    record("macro pairs", not problems, figure)


def check_chains(block, chains_path):
    from scan_chains import read_chains

    chains = read_chains(chains_path)
    cache = {}
    problems = []
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    listed = set()
    lengths = []
    clocks = {}
    for chain in chains:
        lengths.append(chain.length)
        clocks[chain.clock] = clocks.get(chain.clock, 0) + 1
        if chain.length > SCAN_MAX_LENGTH:
            problems.append(f"chain {chain.index} holds {chain.length} flops")
        if fnmatch.fnmatchcase(chain.flops[-1], FIRST_STAGE):
            problems.append(f"chain {chain.index} ends on {chain.flops[-1]}")
        expected = ("port", chain.scan_in)
        for position, name in enumerate(chain.flops):
            listed.add(name)
            inst = flops.get(name)
            if inst is None:
                problems.append(f"chain {chain.index}: {name} is not a scan flop")
                break
            clock = clock_of(inst.findITerm("CLK").getNet(), cache)
            if clock != chain.clock:
                problems.append(f"chain {chain.index} ({chain.clock}): {name} on {clock}")
            source = scan_source(inst.findITerm("SI").getNet())
            if source != expected:
                problems.append(f"chain {chain.index} position {position}: SI from {source[1]}")
            expected = ("flop", name)
        if output_source(block, chain.scan_out) != expected:
            problems.append(f"chain {chain.index}: {chain.scan_out} not driven by its last flop")
    missing = sorted(set(flops) - listed)
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain (first: {missing[0]})")
    if len(chains) > SCAN_PORTS:
        problems.append(f"{len(chains)} chains for {SCAN_PORTS} ports")
    by_clock = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))
    figure = (f"{len(chains)} chains ({by_clock}), {sum(lengths)} flops, lengths {min(lengths)} to "
              f"{max(lengths)} (limit {SCAN_MAX_LENGTH})")
    if problems:
        figure += f"; {len(problems)} faults (first: {problems[0]})"
    record("scan chains", not problems, figure)


def check_layers(db, settings, platform):
    problems = []
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low != "M2" or high != "M7":
        problems.append(f"routing layers {low} to {high}")
    tech_lefs = glob.glob(os.path.join(platform, "lef", "*tech*.lef"))
    if not tech_lefs:
        problems.append(f"no tech LEF in {platform}/lef")
    for path in tech_lefs:
        with open(path) as stream:
            defined = re.findall(r"^\s*LAYER\s+(\S+)\s*$", stream.read(), re.M)
        extra = [layer for layer in FORBIDDEN_LAYERS if layer in defined]
        if extra:
            problems.append(f"{os.path.basename(path)} defines {' '.join(extra)}")
    in_db = [layer for layer in FORBIDDEN_LAYERS if db.getTech().findLayer(layer) is not None]
    if in_db:
        problems.append(f"database technology has {' '.join(in_db)}")
    figure = f"signal layers {low} to {high}, tech LEF {', '.join(os.path.basename(p) for p in tech_lefs)}"
    if problems:
        figure += f"; {problems[0]}"
    record("layers", not problems, figure)


def check_slvt(block):
    total = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master.getName()):
            continue
        total += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = 100.0 * slvt / total if total else 100.0
    record("slvt share", total > 0 and share <= SLVT_LIMIT,
           f"{share:.1f}% ({slvt} of {total} instances without macros, taps, fill and decap; limit {SLVT_LIMIT:.0f}%)")


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

CHECKS = ["utilization", "aspect", "keepouts", "pins", "macros", "chains", "layers", "slvt"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_3_place_gp.odb"))
    parser.add_argument("--chains", default=os.path.join(RESULTS, "scan_chains.txt"))
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default="build/platform/asap7_7lm")
    parser.add_argument("--num-blocks", type=int)
    parser.add_argument("--only", default=",".join(CHECKS))
    parser.add_argument("--ceiling", type=float,
                        help="upper utilization bound in percent, for a database after the clock tree")
    parser.add_argument("--floorplan-odb",
                        help="database whose utilization is the starting one (the floorplan's)")
    args = parser.parse_args()
    selected = args.only.split(",")
    unknown = [name for name in selected if name not in CHECKS]
    if unknown:
        record("arguments", False, f"unknown checks {' '.join(unknown)}")
        finish()

    try:
        import odb
    except ImportError:
        # Run again inside OpenROAD, which holds the database API.
        result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
        sys.exit(result.returncode)

    print(f"database {args.odb}")
    print(f"config   {args.config}")
    try:
        settings = read_config(args.config)
        if args.num_blocks:
            settings["NUM_BLOCKS"] = str(args.num_blocks)
        if not os.path.isfile(args.odb):
            raise FileNotFoundError(f"{args.odb} not found")
        db = odb.dbDatabase.create()
        db = odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        utilization_block = block
        if args.floorplan_odb:
            if not os.path.isfile(args.floorplan_odb):
                raise FileNotFoundError(f"{args.floorplan_odb} not found")
            floorplan_db = odb.read_db(odb.dbDatabase.create(), args.floorplan_odb)
            utilization_block = floorplan_db.getChip().getBlock()
            print(f"floorplan {args.floorplan_odb}")
    except Exception as error:
        record("inputs", False, str(error))
        finish()

    steps = {
        "utilization": lambda: check_utilization(utilization_block, dbu, args.ceiling),
        "aspect": lambda: check_aspect(block, dbu),
        "keepouts": lambda: check_keepouts(block, dbu, settings),
        "pins": lambda: check_pin_sides(block),
        "macros": lambda: check_macro_rows(block, dbu, settings),
        "chains": lambda: check_chains(block, args.chains),
        "layers": lambda: check_layers(db, settings, args.platform),
        "slvt": lambda: check_slvt(block),
    }
    for name in CHECKS:
        if name not in selected:
            continue
        try:
            steps[name]()
        except Exception as error:
            record(name, False, f"could not run: {error!r}")
            traceback.print_exc(limit=2)
    finish()


if __name__ == "__main__":
    main()
