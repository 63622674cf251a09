#!/usr/bin/env python3
import re
import sys

USAGE = "usage: damage_netlist.py NETLIST CHAIN_REPORT FIRST_CHAIN SECOND_CHAIN COPY"


def chains_from_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            header = re.match(r"chain (\d+): ", line)
            if header:
                current = chains.setdefault(int(header.group(1)), [])
            elif line.strip():
                if current is None:
                    sys.exit(f"{path}: flop listed before any chain")
                current.append(line.split()[0])
    return chains


def scan_data_span(netlist, name):
    header = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", re.MULTILINE)
    found = list(header.finditer(netlist))
    if len(found) != 1:
        sys.exit(f"instance {name} found {len(found)} times in the netlist")
    end = netlist.index(");", found[0].end())
    pin = re.compile(r"\.SCD\(\s*(\\\S+ |[^\s()]+)\s*\)").search(netlist, found[0].end(), end)
    if pin is None:
        sys.exit(f"instance {name} has no SCD connection")
    return pin.start(1), pin.end(1)


def main():
    if len(sys.argv) != 6:
        sys.exit(USAGE)
    netlist_path, report_path, first, second, output = sys.argv[1:]
    chains = chains_from_report(report_path)
    for chain in (int(first), int(second)):
        if len(chains.get(chain, [])) < 3:
            sys.exit(f"{report_path}: chain {chain} is missing or too short")
    # The middle flop of one chain and the flop a third into the other swap
    # their SCD nets, so that both chains change length.
    first_chain = chains[int(first)]
    second_chain = chains[int(second)]
    first_flop = first_chain[len(first_chain) // 2]
    second_flop = second_chain[len(second_chain) // 3]

    with open(netlist_path) as source:
        netlist = source.read()
    spans = sorted([scan_data_span(netlist, first_flop), scan_data_span(netlist, second_flop)])
    (earlier_start, earlier_end), (later_start, later_end) = spans
    earlier_net = netlist[earlier_start:earlier_end]
    later_net = netlist[later_start:later_end]
    damaged = (netlist[:earlier_start] + later_net + netlist[earlier_end:later_start]
               + earlier_net + netlist[later_end:])
    with open(output, "w") as target:
        target.write(damaged)

    print(f"SCD of {first_flop} (chain {first}, flop {len(first_chain) // 2}) "
          f"swapped with {second_flop} (chain {second}, flop {len(second_chain) // 3})")
    print(f"nets {earlier_net.strip()} and {later_net.strip()}")


if __name__ == "__main__":
    main()
