#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slew_nets.py
# Slew-limit nets with estimated and extracted load
# ----------------------------------------------------------------------

import argparse
import re
import statistics

LIMIT_PS = 320.0


def read_slews(path):
    slews = {}
    with open(path) as table:
        for line in table:
            pin, slew, net = line.rstrip("\n").split("\t")
            slews[pin] = (float(slew) * 1000.0, net)
    return slews


def read_nets(path):
    """report_net blocks: wire and total capacitance (fF), driver, loads and pin places."""
    nets = {}
    with open(path) as report:
        text = report.read()
    for block in text.split("\nNet ")[0:]:
        block = block[4:] if block.startswith("Net ") else block
        lines = block.strip().splitlines()
        if not lines:
            continue
        name = lines[0].strip()
        wire = re.search(r"Wire capacitance: ([\d.]+)(?:-([\d.]+))?", block)
        total = re.search(r"Total capacitance: ([\d.]+)(?:-([\d.]+))?", block)
        loads = re.search(r"Number of loads: (\d+)", block)
        driver = re.search(r"Driver pins\s+(\S+) output \((\S+)\)", block)
        places = [(int(x), int(y)) for x, y in re.findall(r"\((\d+), (\d+)\)", block)]
        if not wire:
            continue
        span = 0
        if places:
            xs = [x for x, _ in places]
            ys = [y for _, y in places]
            span = max(xs) - min(xs) + max(ys) - min(ys)
        nets[name] = {
            "wire": float(wire.group(2) or wire.group(1)), "total": float(total.group(2) or total.group(1)), "loads": int(loads.group(1)),
            "driver": driver.group(1) if driver else "", "cell": driver.group(2) if driver else "", "span": span,
        }
    return nets


def read_ends(path):
    ends = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t") + ["", ""]
            ends[fields[0]] = (fields[2], fields[3])
    return ends


def read_lengths(path):
    lengths = {}
    with open(path) as log:
        for name, length in re.findall(r"Net (\S+) detailed route wire length: ([\d.]+)um", log.read()):
            lengths[name] = float(length)
    return lengths


def family(names):
    found = []
    for name in names.split():
        name = re.sub(r"\$_\w+/\w+$", "", name)
        name = re.sub(r"\[\d+\]", "[*]", name)
        if name not in found:
            found.append(name)
    return " ".join(found[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder_extracted")
    parser.add_argument("folder_estimated")
    parser.add_argument("--estimate", default="global_routing")
    parser.add_argument("--lengths", required=True)
    options = parser.parse_args()

    extracted = read_slews(f"{options.folder_extracted}/slews_spef.tsv")
    estimated = read_slews(f"{options.folder_estimated}/slews_{options.estimate}.tsv")
    nets_extracted = read_nets(f"{options.folder_extracted}/slews_spef.rpt")
    nets_estimated = read_nets(f"{options.folder_estimated}/slews_{options.estimate}.rpt")
    ends = read_ends(f"{options.folder_extracted}/slews_spef_ends.tsv")
    lengths = read_lengths(options.lengths)

    # Worst pin of each net
    worst = {}
    for pin, (slew, net) in extracted.items():
        if net not in worst or slew > worst[net][1]:
            worst[net] = (pin, slew)

    print("net\tdriver\tcell\tloads\tlength_um\tspan_um\twire_est_fF\twire_ext_fF\tslew_est_ps\tslew_ext_ps"
          "\tpins_over\tfrom\tto")
    slew_ratios = []
    wire_ratios = []
    total_ratios = []
    for net, (pin, slew) in sorted(worst.items(), key=lambda item: -item[1][1]):
        est = estimated.get(pin, (float("nan"), ""))[0]
        ext_net = nets_extracted.get(net, {})
        est_net = nets_estimated.get(net, {})
        pins_over = sum(1 for other, (_, other_net) in extracted.items() if other_net == net)
        if est == est:
            slew_ratios.append(slew / est)
        if est_net and ext_net and est_net["wire"] > 0:
            wire_ratios.append(ext_net["wire"] / est_net["wire"])
            total_ratios.append(ext_net["total"] / est_net["total"])
        start, end = ends.get(net, ("", ""))
        print(f"{net}\t{ext_net.get('driver', '')}\t{ext_net.get('cell', '')}\t{ext_net.get('loads', '')}"
              f"\t{lengths.get(net, float('nan')):.0f}\t{ext_net.get('span', '')}"
              f"\t{est_net.get('wire', float('nan')):.1f}\t{ext_net.get('wire', float('nan')):.1f}"
              f"\t{est:.0f}\t{slew:.0f}\t{pins_over}\t{family(start)}\t{family(end)}")

    for label, ratios in (("slew", slew_ratios), ("wire cap", wire_ratios), ("total cap", total_ratios)):
        ordered = sorted(ratios)
        quantile = lambda q: ordered[min(len(ordered) - 1, int(q * len(ordered)))]
        print(f"# {label} extracted/estimated over {len(ordered)} nets: median {quantile(0.5):.2f},"
              f" p75 {quantile(0.75):.2f}, p90 {quantile(0.9):.2f}, max {ordered[-1]:.2f},"
              f" mean {statistics.mean(ordered):.2f}")
    print(f"# margin that covers the ratio r is 1 - 1/r: p50 {100 * (1 - 1 / quantile_of(slew_ratios, 0.5)):.0f}%,"
          f" p75 {100 * (1 - 1 / quantile_of(slew_ratios, 0.75)):.0f}%, p90 {100 * (1 - 1 / quantile_of(slew_ratios, 0.9)):.0f}%")


def quantile_of(values, q):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(q * len(ordered)))]


if __name__ == "__main__":
    main()
