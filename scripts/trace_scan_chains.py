#!/usr/bin/env python3
# ============================================================================
# trace_scan_chains.py : scan chain lengths and inversions from a netlist
# ============================================================================
"""Trace every scan chain of a flat netlist from scan_in[i] to scan_out[i]."""
# A chain fails when it breaks, forks, mixes clocks or ends on a
# synchronizer's first stage, and so does a scan flop on no chain.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.S | re.M)
PIN      = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER    = re.compile(r"^(BUF|HB\d)")
INVERTER  = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find(");")
    body  = text[start + 2:]

    # Nets joined by assign statements are one net
    alias = {}
    for left, right in ASSIGN.findall(body):
        alias[net_name(left)] = net_name(right)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    loads   = {}
    sources = {}
    clocks  = {}
    flops   = 0
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: resolve(net_name(net)) for pin, net in PIN.findall(pins) if net}
        kind = None
        if SCAN_FLOP.match(master):
            kind, into, out = "flop", connections.get("SI"), connections.get("QN")
            clocks[net_name(name)] = connections.get("CLK")
            flops += 1
        elif BUFFER.match(master):
            kind, into, out = "buffer", connections.get("A"), connections.get("Y")
        elif INVERTER.match(master):
            kind, into, out = "inverter", connections.get("A"), connections.get("Y")
        elif CLOCK_GATE.match(master):
            sources[connections.get("GCLK")] = connections.get("CLK")
        if kind in ("buffer", "inverter"):
            sources[out] = into
        if kind and into:
            loads.setdefault(into, []).append((kind, net_name(name), out))

    # Clock of each scan flop, traced back through repeaters and clock gates
    def root(net):
        seen = set()
        while net in sources and net not in seen:
            seen.add(net)
            net = sources[net]
        return net

    clocks = {name: root(net) for name, net in clocks.items()}
    return loads, resolve, flops, clocks


def trace(loads, resolve, chain, prefix_in, prefix_out):
    net     = resolve(f"{prefix_in}[{chain}]")
    end     = resolve(f"{prefix_out}[{chain}]")
    length  = 0
    inverts = 0
    visited = set()
    members = []
    while net != end:
        if net in visited:
            raise ValueError(f"chain {chain}: loop at net {net}")
        visited.add(net)
        steps = loads.get(net, [])
        flops = [step for step in steps if step[0] == "flop"]
        repeaters = [step for step in steps if step[0] != "flop"]

        # A QN net also drives function logic, so only scan pins and
        # repeaters that lead on to a scan pin are followed.
        if len(flops) > 1:
            raise ValueError(f"chain {chain}: net {net} drives {len(flops)} SI pins")
        if flops:
            kind, name, out = flops[0]
            length += 1
            inverts += 1
            members.append(name)
        elif repeaters:
            onward = [step for step in repeaters if leads_on(loads, step[2], end)]
            if len(onward) != 1:
                raise ValueError(f"chain {chain}: net {net} has {len(onward)} repeaters onward")
            kind, name, out = onward[0]
            if kind == "inverter":
                inverts += 1
        else:
            raise ValueError(f"chain {chain}: broken at net {net} after {length} flops")
        if out is None:
            raise ValueError(f"chain {chain}: {name} has no output net")
        net = out
    return length, inverts, members


# Repair after routing leaves up to 16 hold and rebuffer cells between two
# scan flops on the final top (run 39), so the lookahead reaches further.
def leads_on(loads, net, end, depth=64):
    if net == end:
        return True
    if depth == 0 or net is None:
        return False
    for kind, name, out in loads.get(net, []):
        if kind == "flop" or leads_on(loads, out, end, depth - 1):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--first", type=int, default=0, help="index of the first chain")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--sync-first-stage", default=r"sync\.meta",
                        help="pattern of synchronizer first stages, which must not end a chain")
    args = parser.parse_args()

    loads, resolve, flop_count, clocks = read_netlist(args.netlist)
    sync_first_stage = re.compile(args.sync_first_stage)
    chained = 0
    failed  = False
    for chain in range(args.first, args.first + args.chains):
        try:
            length, inverts, members = trace(loads, resolve, chain, args.scan_in, args.scan_out)
        except ValueError as error:
            print(f"TRACE FAIL {error}")
            failed = True
            continue
        chained += length

        chain_clocks = sorted({str(clocks.get(member)) for member in members})
        if len(chain_clocks) != 1:
            print(f"TRACE FAIL chain {chain}: flops on {len(chain_clocks)} clocks ({', '.join(chain_clocks)})")
            failed = True
        if members and sync_first_stage.search(members[-1]):
            print(f"TRACE FAIL chain {chain}: ends on synchronizer stage {members[-1]}")
            failed = True

        # scan_shift.sh reads these lines
        print(f"chain {chain} length {length} inversions {inverts} clock {chain_clocks[0] if chain_clocks else '-'}")

    print(f"flops {flop_count} chained {chained}")
    if chained != flop_count:
        print(f"TRACE FAIL {flop_count - chained} scan flops are on no complete chain")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
