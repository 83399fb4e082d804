#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_summary.py
# Clock split, depth and span of reported setup paths
# ----------------------------------------------------------------------

import argparse
import re

PERIOD_PS = 909.0
LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def read_points(path):
    """Cell places by pin name, from the point table of endpoint_timing.tcl."""
    places = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "point" and fields[3]:
                places[fields[1]] = (float(fields[3]), float(fields[4]))
    return places


def read_reports(path):
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"([\d.-]+)\s+slack", block).group(1))
        arrival = float(re.search(r"([\d.-]+)\s+data arrival time", block).group(1))
        rows = [LINE.match(line) for line in block.splitlines()]
        rows = [row for row in rows if row]
        launch = 0.0
        external = re.search(r"([\d.-]+)\s+([\d.-]+)\s+[v^]\s+input external delay", block)
        at_start = None
        for index, row in enumerate(rows):
            if row.group(7) == start + "/CLK":
                launch = float(row.group(5))
                at_start = index
                break
        if external:
            launch = float(external.group(2)) - float(external.group(1))
            at_start = next(index for index, row in enumerate(rows) if row.group(7) == start)
        data = []
        for row in rows[at_start + 1:]:
            data.append(row)
            if row.group(7).startswith(end + "/"):
                break
        end_pin = data[-1].group(7)
        capture = [float(row.group(5)) - PERIOD_PS for row in rows[at_start + len(data):]
                   if row.group(7) == end + "/CLK"]
        cells = [row for row in data[:-1] if row.group(1) is not None]
        if not external:
            cells = cells[1:]
        buffers = [row for row in cells if re.match(r"BUF", row.group(8))]
        worst_slew = max(float(row.group(3)) for row in data)
        yield {
            "start": start, "end": end, "slack": slack, "arrival": arrival, "launch": launch,
            "capture": capture[0] if capture else float("nan"), "data": arrival - launch,
            "depth": len(cells), "buffers": len(buffers), "worst_slew": worst_slew,
            "first": data[0].group(7) if data else start, "last": end_pin,
        }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks text of endpoint_timing.tcl (times in ps)")
    parser.add_argument("points", help="point table of the same session")
    options = parser.parse_args()

    places = read_points(options.points)
    print("end\tstart\tslack\tdata\tlaunch\tcapture\tdepth\tbuffers\tworst_slew\tdistance_um")
    for path in read_reports(options.report):
        distance = ""
        first = places.get(path["first"]) or places.get(path["start"] + "/QN")
        last = places.get(path["last"])
        if first and last:
            distance = f"{abs(first[0] - last[0]) + abs(first[1] - last[1]):.1f}"
        print(f"{path['end']}\t{path['start']}\t{path['slack']:.1f}\t{path['data']:.1f}\t{path['launch']:.1f}"
              f"\t{path['capture']:.1f}\t{path['depth']}\t{path['buffers']}\t{path['worst_slew']:.0f}\t{distance}")


if __name__ == "__main__":
    main()
