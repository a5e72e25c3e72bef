#!/usr/bin/env python3
"""Compares the netlist view with another netlist of the same layout, cell by cell and pin by pin."""

import argparse
import re
import sys

def plain(name):
    return name[1:] if name.startswith("\\") else name


def signal(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return tuple(plain(part.strip()) for part in text[1:-1].split(","))
    return plain(text)


def connections(text, where):
    """The pins of '.PIN(NET), .BUS({NET, NET})', where escaped names may hold any character but blanks."""
    pins = {}
    at = 0
    while at < len(text):
        if text[at] in " ,":
            at += 1
            continue
        opening = text.find("(", at)
        if text[at] != "." or opening < 0:
            sys.exit(f"{where}: connection not read at: {text[at:at + 60]}")
        depth, end = 1, opening + 1
        while depth:
            if end >= len(text):
                sys.exit(f"{where}: connection not closed: {text[at:at + 60]}")
            if text[end] == "\\":
                while end < len(text) and not text[end].isspace():
                    end += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        pins[text[at + 1:opening].strip()] = signal(text[opening + 1:end - 1])
        at = end
    return pins


def read(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        sys.exit(f"{path}: {len(modules)} modules, one expected")
    name, ports, body = modules[0]
    cells, assigns, declared = {}, set(), set()
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            declared.add(statement)
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.add((signal(left), signal(right)))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement)
        if not match:
            sys.exit(f"{path}: statement not read: {statement[:120]}")
        master, instance, wiring = match.groups()
        pins = connections(wiring, f"{path}: {instance}")
        cells[plain(instance)] = (master, pins)
    return name, sorted(port.strip() for port in ports.split(",")), cells, assigns, declared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()
    view = read(args.view)
    reference = read(args.reference)
    faults = []
    if view[0] != reference[0]:
        faults.append(f"module {view[0]}, the reference {reference[0]}")
    if view[1] != reference[1]:
        faults.append("the port lists differ")
    if view[4] != reference[4]:
        faults.append(f"{len(view[4] ^ reference[4])} port or wire declarations differ")
    if view[3] != reference[3]:
        faults.append(f"{len(view[3] ^ reference[3])} assignments differ")

    # cells without connections (fill) may stand in one netlist alone
    physical = 0
    for side, other, label in ((view[2], reference[2], "view"), (reference[2], view[2], "reference")):
        for instance, (master, pins) in side.items():
            if instance in other:
                continue
            if pins:
                faults.append(f"{instance} ({master}) is only in the {label}")
            else:
                physical += 1
    compared = 0
    for instance, (master, pins) in view[2].items():
        if instance not in reference[2]:
            continue
        other_master, other_pins = reference[2][instance]
        compared += 1
        if master != other_master:
            faults.append(f"{instance} is {master}, in the reference {other_master}")
        elif pins != other_pins:
            changed = sorted(pin for pin in pins.keys() | other_pins.keys() if pins.get(pin) != other_pins.get(pin))
            faults.append(f"{instance} pins {', '.join(changed)} differ")

    print(f"netlist: {compared} cells compared with {args.reference}, "
          f"{physical} cells without connections in one netlist only")
    for fault in faults[:50]:
        print(f"netlist: {fault}, FAIL")
    if len(faults) > 50:
        print(f"netlist: {len(faults) - 50} more faults")
    if faults:
        sys.exit(1)
    print("NETLIST PASS")


if __name__ == "__main__":
    main()
