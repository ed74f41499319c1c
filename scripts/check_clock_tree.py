#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from dataclasses import dataclass
from pathlib import Path

INSERTION_LIMIT = 380.0            # ps, core clock at the slow corner, the specification's limit
PORT_LIMIT = 30.0                  # ps, port registers from the mean arrival of their clock
BALANCE_LIMIT = 30.0               # ps, mean arrival of another clock from the core clock's
CORNERS = ("slow", "fast")
# The reset ports are asynchronous, with a bound to the first synchroniser stage and no budget,
# and the scan controls are held by case analysis in every mode.
UNBUDGETED = {"rst_n", "axi_rst_n", "scan_en", "scan_mode"}


@dataclass
class Sink:
    clock: str
    kind: str
    pin: str
    early: dict
    late: dict
    slew: float

    def middle(self, corner):
        return (self.early[corner] + self.late[corner]) / 2


def read_table(path):
    clocks, sinks, ports = {}, {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "clock" and len(words) == 3:
                    clocks[words[1]] = float(words[2])
                elif words[0] == "sink" and len(words) == 9:
                    figures = [float(value) for value in words[4:9]]
                    sinks[words[3]] = Sink(words[1], words[2], words[3],
                                           {"slow": figures[0], "fast": figures[2]},
                                           {"slow": figures[1], "fast": figures[3]}, figures[4])
                elif words[0] == "port" and len(words) == 4:
                    ports.setdefault(words[1], []).append(words[3])
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit(f"{path}:{number}: unreadable line")
    if not clocks or not sinks:
        raise SystemExit(f"{path} holds no clocks or no sinks")
    for port, pins in ports.items():
        for pin in pins:
            if pin not in sinks:
                raise SystemExit(f"{path}: port {port} names {pin}, which is no sink")
    return clocks, sinks, ports


# A miss held open in the pending list: the key, the port and the figure it may reach.
PENDING = re.compile(r"^port_registers\s+(\S+)\s+([+-]?[0-9]+(?:\.[0-9]+)?) ps\s")


def pending_ports(path):
    listed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.split()[:1] == ["port_registers"]:
            match = PENDING.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: a port_registers row needs a port and a figure in ps")
            listed[match.group(1)] = abs(float(match.group(2)))
    return listed


def interface(port):
    return "s_axi" if port.startswith("s_axi_") else port.split("_")[0]


def main():
    parser = argparse.ArgumentParser(description="Fails when the core clock's insertion delay, a port register's "
                                                 "arrival or another clock's mean arrival is out of bounds.")
    parser.add_argument("clock_table")
    parser.add_argument("--core", default="clk", help="the core clock")
    parser.add_argument("--pending", help="pending list whose port_registers rows hold a port's miss open")
    args = parser.parse_args()
    listed = pending_ports(args.pending) if args.pending else {}

    clocks, sinks, ports = read_table(args.clock_table)
    if args.core not in clocks:
        raise SystemExit(f"the table has no clock {args.core}")
    failures = []

    # INSERTION DELAY
    core = [sink for sink in sinks.values() if sink.clock == args.core]
    latest = max(core, key=lambda sink: sink.late["slow"])
    registers = [sink for sink in core if sink.kind == "register"]
    macros = [sink for sink in core if sink.kind == "macro"]
    print(f"{args.core}: {len(registers)} registers, {len(macros)} macros, "
          f"latest arrival {latest.late['slow']:.1f} ps at {latest.pin} (limit {INSERTION_LIMIT:.0f} ps)")
    if latest.late["slow"] > INSERTION_LIMIT:
        failures.append(f"insertion delay of {args.core} is {latest.late['slow']:.1f} ps at {latest.pin}")

    # MEAN ARRIVAL AND SKEW
    means = {}
    for clock in clocks:
        members = [sink for sink in sinks.values() if sink.clock == clock and sink.kind == "register"]
        if not members:
            failures.append(f"clock {clock} reaches no register")
            continue
        for corner in CORNERS:
            means[clock, corner] = statistics.fmean(sink.middle(corner) for sink in members)
        spread = max(sink.late["slow"] for sink in members) - min(sink.early["slow"] for sink in members)
        slew = max(sink.slew for sink in members)
        print(f"{clock}: mean arrival {means[clock, 'slow']:.1f} ps slow, {means[clock, 'fast']:.1f} ps fast; "
              f"registers from {min(s.early['slow'] for s in members):.1f} to "
              f"{max(s.late['slow'] for s in members):.1f} ps slow ({spread:.1f} ps); slowest edge {slew:.1f} ps")
        if clock != args.core and (args.core, "slow") in means:
            for corner in CORNERS:
                gap = means[clock, corner] - means[args.core, corner]
                if abs(gap) > BALANCE_LIMIT:
                    failures.append(f"{clock} is {gap:+.1f} ps from {args.core} at the {corner} corner")
    for (clock, corner), mean in means.items():
        if clock != args.core:
            print(f"{clock} from {args.core}: {mean - means[args.core, corner]:+.1f} ps at the {corner} corner")

    # PORT REGISTERS
    worst = {}
    missed = {}
    for port, pins in ports.items():
        if port in UNBUDGETED:
            continue
        for pin in pins:
            sink = sinks[pin]
            if sink.kind != "register":
                continue
            for corner in CORNERS:
                gap = sink.middle(corner) - means[sink.clock, corner]
                group = interface(port)
                if group not in worst or abs(gap) > abs(worst[group][0]):
                    worst[group] = (gap, port, pin, corner)
                if abs(gap) > PORT_LIMIT:
                    missed[port] = max(missed.get(port, 0.0), abs(gap))
                    text = f"port {port}: {pin} is {gap:+.1f} ps from the mean of {sink.clock} at the {corner} corner"
                    if port in listed and abs(gap) <= listed[port] + 0.05:
                        print(f"pending {text} (listed at {listed[port]:.1f} ps)")
                    else:
                        failures.append(text)
    if not worst:
        failures.append("no port reaches a register")
    for port in listed:
        if port not in missed:
            failures.append(f"port {port} is pending but its registers are within {PORT_LIMIT:.0f} ps: remove the row")
    for group, (gap, port, pin, corner) in sorted(worst.items()):
        print(f"port registers {group}_*: worst {gap:+.1f} ps at {pin} ({port}, {corner}; limit {PORT_LIMIT:.0f} ps)")

    for failure in sorted(set(failures)):
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
