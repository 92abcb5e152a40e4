#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

SUPPLY = 0.7


def fail(message):
    sys.exit(f"ir_points: {message}")


def read_voltages(path, net):
    points = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                try:
                    instance, _, _, x, y, volts = row
                    volts = float(volts)
                    points.append((SUPPLY - volts if net == "VDD" else volts,
                                   instance.replace("\\", ""), float(x), float(y)))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse {row}")
    except OSError as error:
        fail(str(error))
    if not points:
        fail(f"{path}: no points")
    return points


# Instance power as sign-off handed it to the solver
def read_power(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    found = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    if not found:
        fail(f"{path}: no instance power list")
    words = re.findall(r'"([^"]*)"', found.group(1))
    if not words or len(words) % 2:
        fail(f"{path}: unreadable instance power list")
    try:
        return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    except ValueError:
        fail(f"{path}: a power in the list is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the ir folder of a sign-off run")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--bin", type=float, default=10.0, help="square bins in um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="sum the power of the instances whose supply terminal lies inside")
    arguments = parser.parse_args()

    log = f"{arguments.folder}/{arguments.net}.log"
    try:
        summary = re.search(r"Percentage drop\s*:\s*([\d.]+) %", open(log).read())
    except OSError as error:
        fail(str(error))
    if not summary:
        fail(f"{log}: no percentage drop")
    points = read_voltages(f"{arguments.folder}/{arguments.net}.voltage.csv", arguments.net)
    points.sort(key=lambda point: -point[0])
    print(f"{arguments.net} worst drop {summary.group(1)}% (solver), "
          f"{points[0][0] * 1e3:.2f} mV at {points[0][1]} ({points[0][2]:.1f}, {points[0][3]:.1f}) um")

    print(f"\nworst {arguments.count} terminals")
    for drop, instance, x, y in points[:arguments.count]:
        print(f"  {drop * 1e3:6.2f} mV {100 * drop / SUPPLY:5.2f}%  ({x:6.1f}, {y:6.1f})  {instance}")

    bins = defaultdict(float)
    for drop, instance, x, y in points:
        key = (int(x // arguments.bin), int(y // arguments.bin))
        bins[key] = max(bins[key], drop)
    print(f"\nworst {arguments.count} bins of {arguments.bin:g} um")
    for (column, row), drop in sorted(bins.items(), key=lambda item: -item[1])[:arguments.count]:
        print(f"  x {column * arguments.bin:5.0f} to {(column + 1) * arguments.bin:5.0f}  "
              f"y {row * arguments.bin:5.0f} to {(row + 1) * arguments.bin:5.0f}  "
              f"{drop * 1e3:6.2f} mV {100 * drop / SUPPLY:5.2f}%")

    if arguments.window:
        power = read_power(f"{arguments.folder}/{arguments.net}.tcl")
        x0, y0, x1, y1 = arguments.window
        inside = [(power.get(instance, 0.0), instance, x, y) for _, instance, x, y in points
                  if x0 <= x <= x1 and y0 <= y <= y1]
        total = sum(watts for watts, *_ in inside)
        print(f"\nwindow ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: {len(inside)} terminals, "
              f"{total * 1e6:.1f} uW, {total / SUPPLY * 1e6:.1f} uA")
        for watts, instance, x, y in sorted(inside, reverse=True)[:arguments.count]:
            print(f"  {watts * 1e6:7.1f} uW  ({x:6.1f}, {y:6.1f})  {instance}")


main()
