#!/usr/bin/env python3
# ============================================================================
# bank_map_flat.py : SRAM bank map of a flat netlist's FIFO
# ============================================================================
import argparse
import re
import sys

NAME = r"\\\S+|[A-Za-z_][\w$.]*"
TOKEN = re.compile(rf"{NAME}|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxzXZ?_]+|\d+|[\[\]{{}}:,]")
CONSTANT = re.compile(r"(\d+)'[sS]?([bhdoBHDO])([0-9a-fA-FxzXZ?_]+)")

COMMENT = re.compile(r"^(\(\*.*\*\)|/\*.*\*/|//.*)?$")
MODULE = re.compile(rf"^module\s+({NAME})\s*\((.*)\)\s*;$")
DECLARATION = re.compile(rf"^(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*;$")
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)\s*;$")
CONNECTION = re.compile(rf"\.({NAME})\s*\(([^()]*)\)\s*(?:,\s*|$)")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+?)\s*;$")

# ASAP7 cells followed on the way to a macro pin, input A and output Y
FOLLOWED = ((re.compile(r"^(BUF|HB\d)x"), "buffer"),
            (re.compile(r"^(INV|CKINVDC)x"), "inverter"))
TIES = ((re.compile(r"^TIEHIx"), "H", "1'b1"),
        (re.compile(r"^TIELOx"), "L", "1'b0"))

WRITE_PIN = "wd_in"
READ_PIN = "rd_out"


class NetlistError(Exception):
    pass


# ============================================================================
# Expressions
# ============================================================================
def tokenize(text, where):
    tokens = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{where}: cannot read '{text[position:position + 30]}'")
        tokens.append(match.group(0))
        position = match.end()
    return tokens


def constant_bits(token, where):
    size, base, digits = CONSTANT.fullmatch(token).groups()
    width = int(size)
    base = base.lower()
    digits = digits.replace("_", "").lower()
    try:
        if base == "d":
            text = format(int(digits), "b")
        else:
            per_digit = {"b": 1, "o": 3, "h": 4}[base]
            radix = {"b": 2, "o": 8, "h": 16}[base]
            text = "".join(digit * per_digit if digit in "xz?" else format(int(digit, radix), f"0{per_digit}b")
                           for digit in digits)
    except ValueError:
        raise NetlistError(f"{where}: bad constant {token}")
    text = text[-width:].rjust(width, "0").replace("?", "z")
    return [f"1'b{digit}" for digit in text]


def expression_bits(text, widths, where):
    """Net bits of an expression, most significant first."""
    tokens = tokenize(text, where)
    if not tokens:
        return []
    bits, position = item_bits(tokens, 0, widths, where)
    if position != len(tokens):
        raise NetlistError(f"{where}: unexpected '{tokens[position]}'")
    return bits


def item_bits(tokens, position, widths, where):
    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{where}: expression ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{where}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    token = take()

    # Concatenation and replication
    if token == "{":
        if tokens[position + 1:position + 2] == ["{"] and tokens[position].isdigit():
            count = int(take())
            inner, position = item_bits(tokens, position, widths, where)
            take("}")
            return inner * count, position
        bits = []
        while True:
            part, position = item_bits(tokens, position, widths, where)
            bits.extend(part)
            separator = take()
            if separator == "}":
                return bits, position
            if separator != ",":
                raise NetlistError(f"{where}: ',' or '}}' expected, '{separator}' found")

    if CONSTANT.fullmatch(token):
        return constant_bits(token, where), position

    # Net or part select
    if re.fullmatch(NAME, token) and not token[0].isdigit():
        name = token[1:] if token.startswith("\\") else token
        if tokens[position:position + 1] == ["["]:
            take("[")
            high = low = int(take())
            separator = take()
            if separator == ":":
                low = int(take())
                take("]")
            elif separator != "]":
                raise NetlistError(f"{where}: ']' expected after {name}")
        elif name in widths:
            high, low = widths[name]
        else:
            return [name], position
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position

    raise NetlistError(f"{where}: unexpected '{token}'")


# ============================================================================
# Netlist
# ============================================================================
# Yosys writes one connection a line and OpenROAD several, so a statement is
# read up to its semicolon whatever its lines.
def statements(path):
    """Statements of a netlist with the line each starts on, comments dropped."""
    lines = []
    start = None
    with open(path) as netlist:
        for number, raw in enumerate(netlist, 1):
            line = raw.strip()
            if COMMENT.match(line):
                continue
            if start is None:
                start = number
            lines.append(line)
            if line.endswith(";") or line == "endmodule":
                yield start, " ".join(lines)
                lines = []
                start = None
    if lines:
        raise NetlistError(f"{path}:{start}: statement without its semicolon")


def connections(text, where):
    """{pin: (expression, where)} of an instance's named connections."""
    pins = {}
    position = 0
    text = text.strip()
    while position < len(text):
        match = CONNECTION.match(text, position)
        if match is None:
            raise NetlistError(f"{where}: cannot parse connection '{text[position:position + 60]}'")
        pins[match.group(1).lstrip("\\")] = (match.group(2).strip(), where)
        position = match.end()
    return pins


def read_netlist(path, top):
    """Declarations and instances of module top, every statement accounted for."""
    widths = {}
    scalars = set()
    instances = []
    assigns = []
    module = None
    found = False
    for number, statement in statements(path):
        where = f"{path}:{number}"
        if module is None:
            match = MODULE.match(statement)
            if match is None:
                raise NetlistError(f"{where}: cannot parse '{statement[:80]}'")
            # Port widths are read from the body, so a header that declares
            # them is refused rather than read as scalars.
            if re.search(r"\b(input|output|inout)\b", match.group(2)):
                raise NetlistError(f"{where}: ports declared in the module header are not read")
            module = match.group(1).lstrip("\\")
            found = found or module == top
            continue
        if statement == "endmodule":
            module = None
            continue
        if module != top:
            continue
        match = DECLARATION.match(statement)
        if match:
            _, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                scalars.add(name)
            else:
                widths[name] = (int(high), int(low))
            continue
        match = INSTANCE.match(statement)
        if match:
            instances.append({"type": match.group(1).lstrip("\\"), "name": match.group(2).lstrip("\\"),
                              "pins": connections(match.group(3), where), "where": where})
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns.append((match.group(1), match.group(2), where))
            continue
        raise NetlistError(f"{where}: cannot parse '{statement[:80]}'")
    if module is not None:
        raise NetlistError(f"{path}: ends inside a module")
    if not found:
        raise NetlistError(f"{path}: no module {top}")

    declared = set(scalars)
    for name, (high, low) in widths.items():
        step = -1 if high >= low else 1
        declared.update(f"{name}[{index}]" for index in range(high, low + step, step))
    return {"widths": widths, "declared": declared, "instances": instances, "assigns": assigns}


def index_netlist(netlist):
    """Drivers and loads of the followed cells, and every pin of every net."""
    widths = netlist["widths"]
    drivers = {}
    loads = {}
    pins = {}
    for instance in netlist["instances"]:
        connected = {}
        for pin, (text, where) in instance["pins"].items():
            connected[pin] = expression_bits(text, widths, where)
            for net in connected[pin]:
                pins.setdefault(net, []).append(f"{instance['type']} {instance['name']}.{pin}")
        instance["bits"] = connected
        cell = instance["type"]
        for pattern, kind in FOLLOWED:
            if pattern.match(cell) and len(connected.get("A", [])) == 1 and len(connected.get("Y", [])) == 1:
                source, target = connected["A"][0], connected["Y"][0]
                drivers[target] = (kind, instance["name"], source)
                loads.setdefault(source, []).append((kind, instance["name"], target))
        for pattern, pin, value in TIES:
            if pattern.match(cell) and len(connected.get(pin, [])) == 1:
                drivers[connected[pin][0]] = ("tie", instance["name"], value)

    # An assign is a buffer without a cell
    for left, right, where in netlist["assigns"]:
        targets = expression_bits(left, widths, where)
        sources = expression_bits(right, widths, where)
        if len(targets) != len(sources):
            raise NetlistError(f"{where}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            drivers[target] = ("assign", where, source)
            loads.setdefault(source, []).append(("assign", where, target))
            pins.setdefault(target, []).append(f"assign at {where}")
    return drivers, loads, pins


# ============================================================================
# Tracing
# ============================================================================
def describe(net, pins):
    found = pins.get(net, [])
    listed = ", ".join(found[:3]) + (f" and {len(found) - 3} more" if len(found) > 3 else "")
    return f"{net} ({listed or 'no pins'})"


def trace_back(net, drivers, pins, word):
    """Word net or constant that drives net, and the cells on the way."""
    cells = []
    while True:
        if net.startswith("1'b") or net in word:
            return net, cells, None
        driver = drivers.get(net)
        if driver is None:
            return None, cells, f"{describe(net, pins)} has no buffer, inverter or tie driver"
        kind, name, source = driver
        if kind == "tie":
            return source, cells + [(kind, name)], None
        cells.append((kind, name))
        net = source
        if len(cells) > 100:
            return None, cells, f"{net} sits in a loop of buffers or inverters"


def trace_forward(net, loads, pins, word):
    """Word nets that net reaches through followed cells."""
    found = []
    frontier = [(net, [])]
    seen = set()
    while frontier:
        current, cells = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in word:
            found.append((current, cells))
            continue
        for kind, name, target in loads.get(current, []):
            frontier.append((target, cells + [(kind, name)]))
    if not found:
        return None, [], f"{describe(net, pins)} reaches no read word net through buffers or inverters"
    if len({target for target, _ in found}) > 1:
        return None, [], f"{net} reaches {len(found)} read word nets: {', '.join(t for t, _ in found[:4])}"
    return found[0][0], found[0][1], None


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def through_text(cells):
    counts = {}
    for kind, _ in cells:
        if kind != "tie":
            counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        return "direct"
    return ", ".join(plural(count, kind) for kind, count in sorted(counts.items()))


def split_index(net):
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    return (match.group(1), int(match.group(2))) if match else (net, None)


def span(low, high):
    return f"[{high}:{low}]" if high != low else f"[{low}]"


def ranges(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return runs


# ============================================================================
# Bank map
# ============================================================================
def bank_map(netlist, store, write_word, read_word):
    drivers, loads, pins = index_netlist(netlist)
    failures = []
    bits = []
    summary = {"macros": 0, "tied": 0, "cells": {}}
    cell_counts = summary["cells"]

    # Word bit of every named net, bit 0 the last
    write_index = {}
    read_index = {}
    for word, index, name in ((write_word, write_index, "write_data"), (read_word, read_index, "read_data")):
        for order, net in enumerate(word):
            if net.startswith("1'b"):
                continue
            if net in index:
                failures.append(f"{net} stands for two bits of {name}")
            index[net] = len(word) - 1 - order
        missing = [index[net] for net in index if net not in netlist["declared"]]
        for low, high in ranges(missing):
            failures.append(f"{name}{span(low, high)} names nets the netlist does not declare")

    # Synthesis joins hierarchy with dots, OpenROAD's flattened names with
    # slashes.
    macros = [item for item in netlist["instances"]
              if item["name"].startswith((store + ".", store + "/"))
              and WRITE_PIN in item["bits"] and READ_PIN in item["bits"]]
    summary["macros"] = len(macros)
    if not macros:
        failures.append(f"no macro with {WRITE_PIN} and {READ_PIN} under {store}")

    for macro in sorted(macros, key=lambda item: item["name"]):
        tied = []

        # Write side, from each wd_in bit back to the word
        connected = macro["bits"][WRITE_PIN]
        for order, net in enumerate(connected):
            macro_bit = len(connected) - 1 - order
            source, cells, problem = trace_back(net, drivers, pins, write_index)
            if problem:
                failures.append(f"{macro['name']} {WRITE_PIN}[{macro_bit}]: {problem}")
                continue
            for kind, _ in cells:
                cell_counts[kind] = cell_counts.get(kind, 0) + 1
            if source.startswith("1'b"):
                tie = next((name for kind, name in cells if kind == "tie"), None)
                level = {"1'b0": "low", "1'b1": "high"}.get(source, source)
                label = f"tied {level} by {tie}" if tie else f"constant {source}"
                tied.append((macro_bit, source, label, cells))
            else:
                bits.append((macro["name"], "write", write_index[source], macro_bit, source, through_text(cells)))

        # Tied pins carry the word's constant bits. They are matched to the
        # word at the offset of the macro's traced bits, so a pin tied where
        # the word holds a live bit fails.
        offsets = {bit[2] - bit[3] for bit in bits if bit[0] == macro["name"] and bit[1] == "write"}
        for macro_bit, value, label, cells in tied:
            if len(offsets) != 1:
                failures.append(f"{macro['name']} {WRITE_PIN}[{macro_bit}] is tied and the macro has no single word offset")
                continue
            word_bit = macro_bit + next(iter(offsets))
            expected = write_word[len(write_word) - 1 - word_bit] if 0 <= word_bit < len(write_word) else "nothing"
            if expected != value:
                failures.append(f"{macro['name']} {WRITE_PIN}[{macro_bit}] is tied to {value} "
                                f"where write_data[{word_bit}] is {expected}")
                continue
            summary["tied"] += 1
            bits.append((macro["name"], "write", word_bit, macro_bit, label, through_text(cells)))

        # Read side, from each rd_out bit on to the word
        connected = macro["bits"][READ_PIN]
        for order, net in enumerate(connected):
            macro_bit = len(connected) - 1 - order
            target, cells, problem = trace_forward(net, loads, pins, read_index)
            if problem:
                failures.append(f"{macro['name']} {READ_PIN}[{macro_bit}]: {problem}")
                continue
            for kind, _ in cells:
                cell_counts[kind] = cell_counts.get(kind, 0) + 1
            bits.append((macro["name"], "read", read_index[target], macro_bit, target, through_text(cells)))

    # Coverage of both words
    for side, word in (("write", write_word), ("read", read_word)):
        covered = {bit[2] for bit in bits if bit[1] == side}
        for low, high in ranges(set(range(len(word))) - covered):
            failures.append(f"{side}_data{span(low, high)} reaches no macro bit")

    return bits, failures, summary


def rows_of(bits):
    """Runs of bits whose word, macro and net indices all count up by one."""
    rows = []
    for macro, side, word_bit, macro_bit, net, through in sorted(bits, key=lambda bit: (bit[0], bit[1] != "write", bit[2])):
        base, index = split_index(net)
        if rows:
            row = rows[-1]
            if ((row["macro"], row["side"], row["base"], row["through"]) == (macro, side, base, through)
                    and word_bit == row["word"][1] + 1 and macro_bit == row["pin"][1] + 1
                    and (index is None) == (row["index"] is None)
                    and (index is None or index == row["index"][1] + 1)):
                row["word"][1] = word_bit
                row["pin"][1] = macro_bit
                if index is not None:
                    row["index"][1] = index
                continue
        rows.append({"macro": macro, "side": side, "base": base, "through": through, "word": [word_bit, word_bit],
                     "pin": [macro_bit, macro_bit], "index": None if index is None else [index, index]})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--store", required=True, help="instance path that prefixes the macros")
    parser.add_argument("--write-word", required=True, help="concatenation of the top's nets")
    parser.add_argument("--read-word", required=True, help="concatenation of the top's nets")
    args = parser.parse_args()

    print(f"Generated by scripts/bank_map_flat.py from {args.netlist}")
    print(f"SRAM bank map of {args.store} in {args.top}")
    print()
    try:
        netlist = read_netlist(args.netlist, args.top)
        write_word = expression_bits(args.write_word, netlist["widths"], "--write-word")
        read_word = expression_bits(args.read_word, netlist["widths"], "--read-word")
        bits, failures, summary = bank_map(netlist, args.store, write_word, read_word)
    except (NetlistError, OSError) as error:
        print(f"FAIL bank map of {args.store}: {error}")
        return 1

    rows = rows_of(bits)
    print(f"{args.store} ({len(write_word)}-bit write word, {len(read_word)}-bit read word, "
          f"{summary['macros']} macros)")
    print(f"  {'Word bits':<22} {'Macro instance':<32} {'Macro pins':<16} {'Net':<40} {'Through'}")
    for row in rows:
        word = f"{row['side']}_data{span(*row['word'])}"
        pins = f"{WRITE_PIN if row['side'] == 'write' else READ_PIN}{span(*row['pin'])}"
        net = row["base"] + (span(*row["index"]) if row["index"] else "")
        print(f"  {word:<22} {row['macro']:<32} {pins:<16} {net:<40} {row['through']}")
    print()

    written = len({bit[2] for bit in bits if bit[1] == "write"})
    read = len({bit[2] for bit in bits if bit[1] == "read"})
    cells = ", ".join(plural(summary["cells"].get(kind, 0), kind) for kind in ("buffer", "inverter", "assign"))
    print(f"write_data  {written} of {len(write_word)} bits on a macro pin, {summary['tied']} of them tied")
    print(f"read_data   {read} of {len(read_word)} bits from a macro pin")
    print(f"on the way  {cells}")
    print(f"rows        {len(rows)}")
    print()

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL {len(failures) - 40} more problems")
    if failures:
        print(f"FAIL bank map of {args.store}: {len(failures)} problems")
        return 1
    print(f"PASS bank map of {args.store}: {len(rows)} rows on {summary['macros']} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
