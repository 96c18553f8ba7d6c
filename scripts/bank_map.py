#!/usr/bin/env python3
# ============================================================================
# bank_map.py : SRAM bank map of the engine's stores
# ============================================================================
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[\[\]{}:,]")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
MODULE = re.compile(r"^module\s+(\\\S+|[\w$]+)")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def read_modules(path):
    modules = {}
    current = None
    instance = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                name = MODULE.match(line).group(1)
                current = {"widths": {}, "instances": []}
                modules[name] = current
                continue
            if current is None or line.lstrip().startswith("(*"):
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                width = (int(high), int(low)) if high is not None else (0, 0)
                current["widths"][name] = width
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "assign"):
                instance = {"type": match.group(1), "name": match.group(2), "pins": {}}
                current["instances"].append(instance)
                continue
            match = CONNECTION.match(line)
            if match and instance is not None:
                instance["pins"][match.group(1)] = match.group(2)
            if line.strip() == ");":
                instance = None
    return modules


def bits(expression, widths):
    """Bits of a connection, most significant first, as (signal, index)."""
    tokens = TOKEN.findall(expression)
    result = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{},":
            continue
        if "'" in token:
            size, value = token.split("'")
            result.extend(("constant", value) for _ in range(int(size)))
            continue
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
        else:
            high, low = widths.get(token, (0, 0))
        step = -1 if high >= low else 1
        result.extend((token, index) for index in range(high, low + step, step))
    return result


def pin_map(instance, pin, widths):
    """{pin bit: (signal, index)} of one instance pin, bit 0 the last."""
    connected = bits(instance["pins"].get(pin, ""), widths)
    return {len(connected) - 1 - order: bit for order, bit in enumerate(connected)}


def ranges(pairs):
    """Runs of (word bit, macro bit) that both count up by one."""
    runs = []
    for word, macro in sorted(pairs):
        if runs and word == runs[-1][1] + 1 and macro == runs[-1][3] + 1:
            runs[-1][1] = word
            runs[-1][3] = macro
        else:
            runs.append([word, word, macro, macro])
    return runs


def store_map(modules, store_type, store_name):
    store = modules[store_type]
    rows = []
    for bank in store["instances"]:
        wrapper = modules.get(bank["type"])
        if wrapper is None:
            continue
        for macro in wrapper["instances"]:
            for macro_pin, word_pin in (("wd_in", "write_data"), ("rd_out", "read_data")):
                inner = pin_map(macro, macro_pin, wrapper["widths"])
                outer = {}
                for wrapper_pin in wrapper["widths"]:
                    if wrapper_pin in bank["pins"]:
                        for bit, source in pin_map(bank, wrapper_pin, store["widths"]).items():
                            outer[(wrapper_pin, bit)] = source
                pairs = []
                for macro_bit, (signal, index) in inner.items():
                    signal, index = outer.get((signal, index), (signal, index))
                    if signal == word_pin:
                        pairs.append((index, macro_bit))
                path = f"{store_name}/{bank['name']}/{macro['name']}"
                for low_word, high_word, low_macro, high_macro in ranges(pairs):
                    rows.append((low_word, path, f"{word_pin}[{high_word}:{low_word}]",
                                 f"{macro_pin}[{high_macro}:{low_macro}]"))
    return sorted(rows)


def store_widths(module):
    return [module["widths"].get(name, (0, 0)) for name in ("write_data", "read_data")]


def bit_span(text):
    high, low = map(int, re.search(r"\[(\d+):(\d+)\]", text).groups())
    return range(low, high + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stores", nargs="+", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    top = next((body for name, body in modules.items() if name == args.top), None)
    if top is None:
        sys.exit(f"bank_map.py: no module {args.top} in {args.netlist}")

    print(f"Generated by scripts/bank_map.py from {args.netlist}")
    print(f"SRAM bank map of {args.top}")
    print()
    failures = 0
    for store in args.stores:
        found = [item for item in top["instances"] if item["type"].lstrip("\\").startswith(store + "$")
                 or item["type"] == store]
        if not found:
            print(f"no instance of {store}")
            failures += 1
            continue
        for instance in found:
            width = max(high for high, _ in store_widths(modules[instance["type"]])) + 1
            rows = store_map(modules, instance["type"], instance["name"])
            covered = sorted({bit for row in rows for bit in bit_span(row[2])
                              if row[2].startswith("write_data")})
            print(f"{instance['name']} ({store}, {width}-bit word)")
            print(f"  {'Word bits':<22} {'Macro instance':<36} {'Macro pins'}")
            for _, path, word, pins in rows:
                print(f"  {word:<22} {path:<36} {pins}")
            if covered != list(range(width)):
                print(f"  FAIL write_data covers {len(covered)} of {width} bits")
                failures += 1
            print()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
