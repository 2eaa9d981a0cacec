#!/usr/bin/env python3
# Switching activity from a simulation dump

import argparse
import re
import sys
import time

import numpy

FIGURE = re.compile(r"^FIGURE (virus_start_ns|virus_end_ns) ([0-9.eE+-]+)\s*$")
SIGNAL_TYPES = {"reg", "wire", "logic", "bit", "integer", "tri", "supply0", "supply1", "wand", "wor"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
STARTED = time.monotonic()


def progress(message):
    print(f"[{time.monotonic() - STARTED:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"vcd_activity: error: {message}", file=sys.stderr)
    sys.exit(1)


# Walk the declarations of a dump header
def declarations(stream, unescape=False):
    scopes = []
    for line_number, line in enumerate(stream, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if words[-1] != "$end" or len(words) not in (6, 7):
                fail(f"unparsed declaration on line {line_number}: {line.strip()}")
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if unescape:
                name = name.lstrip("\\")
            msb, lsb = width - 1, 0
            if len(words) == 7:
                bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                if not bounds:
                    fail(f"unparsed range on line {line_number}: {line.strip()}")
                msb = int(bounds.group(1))
                lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
            yield line_number, line, kind, width, code, ".".join(scopes + [name]), msb, lsb, len(words) == 7
        elif words[0] == "$enddefinitions":
            return
    fail("the dump ends inside its header")


# Read the scopes and signals of the dump header
def read_header(stream, scope_prefix, clock_name):
    signals = {}
    clock_id = None
    for line_number, line, kind, width, code, path, msb, lsb, ranged in declarations(stream):
        if path == clock_name:
            clock_id = code
        if kind not in SIGNAL_TYPES or not path.startswith(scope_prefix + "."):
            continue
        if abs(msb - lsb) + 1 != width:
            fail(f"range and width disagree on line {line_number}: {line.strip()}")
        signals.setdefault(code, []).append((path[len(scope_prefix) + 1:], width, msb, lsb, ranged))
    return signals, clock_id


# Collect the value changes of the tracked signals over the window
def read_changes(stream, widths, clock_id, start, end):
    current = {}
    changes = {code: [] for code in widths}
    clock_rises = []
    now = 0
    inside = False
    for line in stream:
        first = line[0:1]
        if first in ("", "\n", "$", "r", "R"):
            continue
        if first == "#":
            now = int(line[1:])
            if now > end:
                break
            if not inside and now >= start:
                inside = True
                for code in widths:
                    changes[code].append((start, current.get(code, "x")))
            continue
        if first in "01xzXZ":
            value, code = first.lower(), line[1:].strip()
        elif first in "bB" and len(line.split()) == 2:
            value, code = line[1:].split()
            value = value.lower()
        else:
            fail(f"unparsed value change at {now} ps: {line.strip()}")
        if code == clock_id and inside and value == "1" and current.get(code) == "0":
            clock_rises.append(now)
        current[code] = value
        if inside and code in changes:
            # Keep one value a time step: zero-time glitches of the behavioural model do not switch
            # the gates.
            series = changes[code]
            if series[-1][0] == now:
                series[-1] = (now, value)
            else:
                series.append((now, value))
    if not inside:
        fail(f"the dump ends at {now} ps, before the window starts at {start} ps")
    if now < end:
        fail(f"the dump ends at {now} ps, inside the window that ends at {end} ps")
    return changes, clock_rises


# Count the toggles, time high and unknown values of each bit of one signal
def bit_figures(series, width, end):
    times = numpy.array([moment for moment, _ in series], dtype=numpy.int64)
    padded = []
    for _, value in series:
        fill = value[0] if value[0] in "xz" else "0"
        padded.append(value.rjust(width, fill)[-width:])
    text = numpy.frombuffer("".join(padded).encode(), dtype=numpy.uint8).reshape(len(series), width)
    high = text == ord("1")
    known = high | (text == ord("0"))
    unknown = (~known).sum(axis=0)

    # Hold the last known value through an unknown one: the memory model drives X while it is
    # not enabled, where the macro keeps its output.
    rows = numpy.where(known, numpy.arange(len(series))[:, None], 0)
    numpy.maximum.accumulate(rows, axis=0, out=rows)
    high = numpy.take_along_axis(high, rows, axis=0)

    toggles = numpy.count_nonzero(high[1:] != high[:-1], axis=0)
    spans = numpy.diff(numpy.append(times, end))
    high_time = (high * spans[:, None]).sum(axis=0)
    return toggles, high_time, unknown


# Write the toggles of every bit over the virus window
def rates_command(arguments):
    start = end = None
    with open(arguments.log) as log:
        for line in log:
            found = FIGURE.match(line)
            if found and found.group(1) == "virus_start_ns":
                start = round(float(found.group(2)) * 1000)
            elif found:
                end = round(float(found.group(2)) * 1000)
    if start is None or end is None or end <= start:
        fail(f"{arguments.log} gives no virus window (FIGURE virus_start_ns and virus_end_ns)")
    progress(f"window {start / 1000:.1f} to {end / 1000:.1f} ns")

    with open(arguments.vcd, buffering=1 << 24) as stream:
        header = stream.readline()
        while header and not header.startswith("$timescale"):
            header = stream.readline()
        scale = header.split()[1:3] if len(header.split()) > 2 else []
        if scale not in (["1", "ps"], ["1ps", "$end"]):
            fail(f"the dump's time scale must be 1 ps, not {header.strip()}")
        signals, clock_id = read_header(stream, arguments.scope, arguments.clock)
        if clock_id is None:
            fail(f"the dump has no clock {arguments.clock}")
        if not signals:
            fail(f"the dump has no signals under {arguments.scope}")
        widths = {code: names[0][1] for code, names in signals.items()}
        progress(f"{sum(len(names) for names in signals.values())} signals under {arguments.scope}, "
                 f"{len(widths)} distinct")
        changes, clock_rises = read_changes(stream, widths, clock_id, start, end)
    if len(clock_rises) < 2:
        fail(f"{arguments.clock} does not toggle in the window")
    period = (clock_rises[-1] - clock_rises[0]) / (len(clock_rises) - 1)
    cycles = (end - start) / period
    progress(f"{len(clock_rises)} rising edges of {arguments.clock} in the window, {period:.2f} ps apart")

    bits = 0
    unknown_bits = 0
    with open(arguments.out, "w") as out:
        out.write(f"# window_ps {start} {end}\n# clock_cycles {cycles:.3f}\n# clock_period_ps {period:.3f}\n")
        for code, names in signals.items():
            toggles, high_time, unknown = bit_figures(changes[code], widths[code], end)
            unknown_bits += int(numpy.count_nonzero(unknown))
            for path, width, msb, lsb, ranged in names:
                step = -1 if msb >= lsb else 1
                for position in range(width):
                    name = f"{path}[{msb + step * position}]" if ranged else path
                    out.write(f"{name}\t{toggles[position]}\t{high_time[position]}\t{unknown[position]}\n")
                    bits += 1
    progress(f"{bits} bits written to {arguments.out}, {unknown_bits} of them unknown for a while in the window")


# Read the scopes and signals of a window dump, each scope named by its place under the design
def read_net_header(stream, scope_prefix, clock_name):
    bits = {}
    names = []
    clock_id = None
    for line_number, line, kind, width, code, path, msb, lsb, ranged in declarations(stream, unescape=True):
        if path == clock_name:
            clock_id = code.encode()
        if not path.startswith(scope_prefix + "."):
            continue
        path = path[len(scope_prefix) + 1:]
        if abs(msb - lsb) + 1 != width:
            fail(f"range and width disagree on line {line_number}: {line.strip()}")
        step = -1 if msb >= lsb else 1
        first = len(names)
        if ranged:
            names.extend(f"{path}[{msb + step * position}]" for position in range(width))
        else:
            names.append(path)
        bits.setdefault(code.encode(), (width, []))[1].append(first)
    return bits, names, clock_id


# Write the toggles and time high of every net bit in a dump that covers exactly the virus window
# Each bit holds its last known value through an unknown one, and only the value at the end of a time
# step counts, because a zero-delay run can change a net more than once within one step.
def nets_command(arguments):
    start = end = None
    with open(arguments.log) as log:
        for line in log:
            found = FIGURE.match(line)
            if found and found.group(1) == "virus_start_ns":
                start = round(float(found.group(2)) * 1000)
            elif found:
                end = round(float(found.group(2)) * 1000)
    if start is None or end is None or end <= start:
        fail(f"{arguments.log} gives no virus window (FIGURE virus_start_ns and virus_end_ns)")

    with open(arguments.vcd, "rb", buffering=1 << 24) as binary:
        header = []
        for raw in binary:
            line = raw.decode()
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        scale = " ".join(header).split("$timescale", 1)[-1].split("$end", 1)[0].split()
        if not header[-1].startswith("$enddefinitions"):
            fail(f"{arguments.vcd} ends inside its header")
        if scale not in (["1", "ps"], ["1ps"]):
            fail(f"the dump's time scale must be 1 ps, not {' '.join(scale) or 'missing'}")
        bits, names, clock_id = read_net_header(iter(header), arguments.scope, arguments.clock)
        if clock_id is None:
            fail(f"the dump has no clock {arguments.clock}")
        if not names:
            fail(f"the dump has no signals under {arguments.scope}")
        progress(f"{len(names)} bits under {arguments.scope} in {len(bits)} signals")

        count = len(names)
        known = [None] * count
        high_since = [0] * count
        high_time = [0] * count
        toggles = [0] * count
        unknown = [0] * count
        clock_rises = []
        clock_value = None
        pending = {}
        now = None
        opened = closed = None
        changes = 0

        def settle(moment):
            for code, value in pending.items():
                signal = bits.get(code)
                if signal is None:
                    continue
                size, firsts = signal
                if size == 1:
                    values = value[-1:]
                else:
                    fill = b"0" if value[:1] in (b"0", b"1") else value[:1]
                    values = value.rjust(size, fill)[-size:]
                for first in firsts:
                    for position in range(size):
                        index = first + position
                        bit = values[position]
                        if bit == 49 or bit == 48:
                            held = known[index]
                            if held == bit:
                                continue
                            if held is not None:
                                toggles[index] += 1
                                if bit == 48:
                                    high_time[index] += moment - high_since[index]
                            known[index] = bit
                            if bit == 49:
                                high_since[index] = moment
                        else:
                            unknown[index] += 1
            pending.clear()

        for raw in binary:
            first = raw[:1]
            if first == b"#":
                moment = int(raw[1:])
                if now is not None and pending:
                    settle(now)
                now = moment
                continue
            if first in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                code = raw[1:].strip()
                value = first.lower()
            elif first in (b"b", b"B"):
                value, code = raw[1:].split()
                value = value.lower()
            elif first == b"$":
                word = raw.split()[0]
                if word == b"$dumpvars" and opened is None:
                    opened = now
                    # The bench prints the window to 0.1 ns.
                    if abs(opened - start) > 100:
                        fail(f"the dump starts at {opened} ps, not at the virus window's {start} ps")
                elif word == b"$dumpoff":
                    closed = now
                    pending.clear()
                    break
                continue
            elif raw.strip() == b"" or first in (b"r", b"R"):
                continue
            else:
                fail(f"unparsed value change at {now} ps: {raw.decode().strip()}")
            if code == clock_id:
                if value == b"1" and clock_value == b"0" and opened is not None:
                    clock_rises.append(now)
                clock_value = value
            pending[code] = value
            changes += 1
        if closed is None:
            if pending:
                settle(now)
            closed = now
    if opened is None:
        fail(f"{arguments.vcd} holds no $dumpvars section")
    if abs(closed - end) > 100:
        fail(f"the dump covers {opened} to {closed} ps, not the virus window {start} to {end} ps")
    if len(clock_rises) < 2:
        fail(f"{arguments.clock} does not toggle in the window")
    period = (clock_rises[-1] - clock_rises[0]) / (len(clock_rises) - 1)
    cycles = (closed - opened) / period
    progress(f"{changes} value changes, {len(clock_rises)} rising edges of {arguments.clock}, {period:.2f} ps apart")

    never = 0
    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/vcd_activity.py nets from {arguments.vcd}\n")
        out.write(f"# window_ps {opened} {closed}\n# clock_cycles {cycles:.3f}\n# clock_period_ps {period:.3f}\n")
        for index, name in enumerate(names):
            if known[index] == 49:
                high_time[index] += closed - high_since[index]
            if known[index] is None:
                never += 1
            out.write(f"{name}\t{toggles[index]}\t{high_time[index]}\t{unknown[index]}\n")
    progress(f"{len(names)} bits written to {arguments.out}, {never} of them never known in the window")


# Read the toggles of every bit
def read_rates(path):
    rates = {}
    header = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("#"):
                key, *values = line[1:].split()
                if key in ("window_ps", "clock_cycles", "clock_period_ps"):
                    header[key] = [float(value) for value in values]
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"unparsed line {line_number} of {path}: {line.strip()}")
            rates[fields[0]] = (int(fields[1]), int(fields[2]), int(fields[3]))
    for key in ("window_ps", "clock_cycles", "clock_period_ps"):
        if key not in header:
            fail(f"{path} has no {key} line")
    return rates, header


# Find the output pins of each macro in its Liberty
def read_outputs(liberty_files):
    outputs = {}
    owner = re.compile(r'^\s*(cell|bus|pin)\s*\(\s*"?([^")]+?)"?\s*\)')
    for path in liberty_files:
        cell = item = None
        with open(path) as stream:
            for line in stream:
                found = owner.match(line)
                if found:
                    if found.group(1) == "cell":
                        cell = found.group(2)
                    else:
                        item = re.sub(r"\[\d+\]$", "", found.group(2))
                elif re.match(r"^\s*direction\s*:\s*output", line):
                    outputs.setdefault(cell, set()).add(item)
        if not outputs:
            fail(f"{path} gives no output pins")
    return outputs


# Read the instances and input ports of one module of a netlist
def read_instances(netlist, module):
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)", re.S)
    instances = []
    inputs = []
    inside = False
    text = []
    with open(netlist) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            found = statement.match("".join(text))
            declaration = "".join(text).split()
            text = []
            if declaration[0] == "input":
                inputs.append(declaration[-1].rstrip(";").lstrip("\\"))
            elif found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
                pins = re.findall(r"\.(\w+)\s*\(", found.group(3))
                instances.append((found.group(1), found.group(2).lstrip("\\"), pins))
    if not instances:
        fail(f"no instances of module {module} in {netlist}")
    return instances, inputs


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Write the activity commands of one netlist
def annotate_command(arguments):
    rates, header = read_rates(arguments.rates)
    cycles = header["clock_cycles"][0]
    start, end = header["window_ps"]
    window = end - start
    outputs = read_outputs(arguments.liberty)
    instances, inputs = read_instances(arguments.netlist, arguments.module)
    prefix = arguments.prefix + "." if arguments.prefix else ""
    progress(f"{len(instances)} instances in {arguments.module}, {len(rates)} bits of activity")

    def command(target, name, rate, inverted=False):
        toggles, high, _ = rate
        duty = high / window
        if inverted:
            duty = 1.0 - duty
        return f"set_power_activity {target} [get_{name}] -activity {toggles / cycles:.5f} -duty {duty:.4f} -clock clk\n"

    lines = []
    annotated = []
    unsettled = []
    missing = []
    for master, instance, pins in instances:
        if SEQUENTIAL.match(master):
            output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
            register = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
            # A one-bit vector keeps its index in the simulation and loses it in the netlist.
            rate = rates.get(prefix + register, rates.get(prefix + register + "[0]"))
            if output is None or rate is None:
                missing.append(f"{instance} ({master})")
                lines.append(f"set_power_activity -pins [get_pins {{{odb_name(instance)}/{output or 'Q'}}}] "
                             f"-activity {arguments.default_activity} -duty 0.5 -clock clk\n")
                continue
            # The kit's flops give only the inverted output, so its duty is the complement.
            lines.append(command("-pins", f"pins {{{odb_name(instance)}/{output}}}", rate, output == "QN"))
            annotated.append(instance)
            if rate[2] > 0:
                unsettled.append(instance)
        elif master in outputs:
            for pin in pins:
                if pin not in outputs[master]:
                    continue
                bits = sorted((name for name in rates if name.startswith(f"{prefix}{instance}.{pin}[")),
                              key=lambda name: int(name.rsplit("[", 1)[1][:-1]))
                if not bits and f"{prefix}{instance}.{pin}" in rates:
                    bits = [f"{prefix}{instance}.{pin}"]
                if not bits:
                    missing.append(f"{instance}/{pin} ({master} output)")
                for name in bits:
                    suffix = name[len(f"{prefix}{instance}.{pin}"):]
                    lines.append(command("-pins", f"pins {{{odb_name(instance)}/{pin}{odb_name(suffix)}}}",
                                         rates[name]))
    flop_count = len(annotated) + sum(1 for entry in missing if SEQUENTIAL.match(entry.split("(")[-1]))

    ports = 0
    for port in inputs:
        if port in arguments.clocks:
            continue
        bits = [name for name in rates if name == prefix + port or name.startswith(prefix + port + "[")]
        if not bits:
            fail(f"no activity of input port {port} under {prefix or 'the design'}")
        for name in bits:
            lines.append(command("-input_ports", f"ports {{{odb_name(name[len(prefix):])}}}", rates[name]))
            ports += 1

    with open(arguments.out, "w") as out:
        out.write(f"# Virus activity of {arguments.module} from {arguments.prefix or 'the top'}\n")
        out.writelines(lines)
        out.write(f"set activity_flops {flop_count}\nset activity_annotated {len(annotated)}\n")
        out.write(f"set activity_default {arguments.default_activity}\n")
        out.write(f"set activity_period_ps {header['clock_period_ps'][0]}\n")
        out.write(f"set activity_missing {{{' '.join(odb_name(entry.split(' ')[0]) for entry in missing)}}}\n")
    with open(arguments.out + ".missing", "w") as out:
        out.writelines(entry + "\n" for entry in missing)
    progress(f"{len(annotated)} of {flop_count} flops annotated, {ports} input port bits, "
             f"{len(missing)} items without activity (listed in {arguments.out}.missing)")
    if unsettled:
        progress(f"{len(unsettled)} annotated flops are unknown for a while in the window, such as "
                 f"{', '.join(unsettled[:3])}; an unknown value counts as the last known one")
    for entry in missing[:20]:
        print(f"  without activity: {entry}")
    if flop_count == 0 or len(missing) > arguments.most_missing:
        fail(f"{len(missing)} items without activity, more than the {arguments.most_missing} allowed")


# Read the ports and the pin connections of one module of a netlist, each connection as its net bits
def read_connections(netlist, module):
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    ranged = re.compile(r"^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);$")
    instances = []
    inputs = []
    inside = False
    opened = False
    text = []
    with open(netlist) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                opened = line.rstrip().endswith(";")
                continue
            if not inside:
                continue
            if not opened:
                opened = line.rstrip().endswith(";")
                continue
            if line.startswith("endmodule"):
                break
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            whole = " ".join(part.strip() for part in text)
            text = []
            words = whole.split()
            if words[0] == "input":
                found = ranged.match(whole)
                if found:
                    msb, lsb = int(found.group(2)), int(found.group(3))
                    step = -1 if msb >= lsb else 1
                    inputs += [f"{found.group(4)}[{msb + step * k}]" for k in range(abs(msb - lsb) + 1)]
                else:
                    inputs.append(words[-1].rstrip(";"))
                continue
            if words[0] in ("output", "inout", "wire", "assign"):
                continue
            found = statement.match(whole)
            if not found:
                fail(f"unparsed statement in {netlist}: {whole[:120]}")
            pins = []
            for pin, expression in connection.findall(found.group(3)):
                if expression.startswith("{"):
                    nets = [item.strip() for item in expression[1:-1].split(",")]
                    pins += [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]
                elif expression:
                    pins.append((pin, expression))
            instances.append((found.group(1), found.group(2).lstrip("\\"), pins))
    if not instances:
        fail(f"no instances of module {module} in {netlist}")
    return instances, inputs


# Write activity commands for every pin and input port of one netlist from the activity of its nets
def pins_command(arguments):
    rates, header = read_rates(arguments.rates)
    cycles = header["clock_cycles"][0]
    start, end = header["window_ps"]
    window = end - start
    instances, inputs = read_connections(arguments.netlist, arguments.module)
    inputs = [port for port in inputs if port not in arguments.clocks]
    prefix = arguments.prefix + "." if arguments.prefix else ""
    progress(f"{len(instances)} instances and {len(inputs)} input port bits in {arguments.module}")

    by_net = {}
    for _, instance, pins in instances:
        for pin, net in pins:
            by_net.setdefault(net, []).append(f"{odb_name(instance)}/{odb_name(pin)}")
    pin_count = sum(len(pins) for pins in by_net.values())

    def figures(net):
        toggles, high, unknown = rates[prefix + net]
        # A bit that stays unknown through the window is a register that is never loaded: it holds
        # some value and does not switch.
        if unknown and toggles == 0 and high == 0:
            return 0.0, 0.5, True
        return toggles / cycles, high / window, False

    missing = [net for net in by_net if prefix + net not in rates]
    missing += [port for port in inputs if prefix + port not in rates]
    if missing:
        fail(f"{len(missing)} nets of {arguments.module} have no activity under {arguments.prefix or 'the design'}, "
             f"such as {', '.join(missing[:5])}")

    never = 0
    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/vcd_activity.py pins: net activity of {arguments.module} "
                  f"from {arguments.prefix or 'the top'}\n")
        for net, pins in by_net.items():
            activity, duty, held = figures(net)
            never += len(pins) if held else 0
            out.write(f"set_power_activity -pins [get_pins {{{' '.join(pins)}}}] -activity {activity:.5f} "
                      f"-duty {duty:.4f} -clock clk\n")
        for port in inputs:
            activity, duty, _ = figures(port)
            out.write(f"set_power_activity -input_ports [get_ports {{{odb_name(port)}}}] -activity {activity:.5f} "
                      f"-duty {duty:.4f} -clock clk\n")
        out.write(f"set activity_source nets\nset activity_pins {pin_count}\nset activity_ports {len(inputs)}\n")
        out.write(f"set activity_unknown_pins {never}\n")
        out.write(f"set activity_period_ps {header['clock_period_ps'][0]}\n")
    progress(f"{pin_count} pins on {len(by_net)} nets and {len(inputs)} input port bits written to {arguments.out}, "
             f"{never} pins on nets that stay unknown")


def main():
    parser = argparse.ArgumentParser(description="switching activity from a simulation dump")
    commands = parser.add_subparsers(dest="command", required=True)
    rates = commands.add_parser("rates", help="per-bit toggles and time high over the virus window")
    rates.add_argument("vcd")
    rates.add_argument("log", help="simulation log with the FIGURE lines of the window")
    rates.add_argument("--scope", default="apus_edm_tb.dut")
    rates.add_argument("--clock", default="apus_edm_tb.clk")
    rates.add_argument("--out", required=True)
    nets = commands.add_parser("nets", help="per-bit toggles and time high of every net in a dump of the virus window")
    nets.add_argument("vcd")
    nets.add_argument("log", help="simulation log with the FIGURE lines of the window")
    nets.add_argument("--scope", default="apus_edm_tb.dut")
    nets.add_argument("--clock", default="apus_edm_tb.dut.clk")
    nets.add_argument("--out", required=True)
    pins = commands.add_parser("pins", help="set_power_activity commands for every pin of one netlist")
    pins.add_argument("rates")
    pins.add_argument("netlist")
    pins.add_argument("--module", required=True)
    pins.add_argument("--prefix", default="", help="instance of the module in the simulation")
    pins.add_argument("--clocks", nargs="*", default=["clk", "clk_rp"], help="input ports that keep their clock's activity")
    pins.add_argument("--out", required=True)
    annotate = commands.add_parser("annotate", help="set_power_activity commands for one netlist")
    annotate.add_argument("rates")
    annotate.add_argument("netlist")
    annotate.add_argument("--module", required=True)
    annotate.add_argument("--prefix", default="", help="instance of the module in the simulation")
    annotate.add_argument("--liberty", action="append", required=True, help="Liberty of each macro")
    annotate.add_argument("--clocks", nargs="*", default=["clk", "clk_rp"], help="input ports left to the timer")
    annotate.add_argument("--default-activity", type=float, default=0.2)
    annotate.add_argument("--most-missing", type=int, default=20)
    annotate.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "rates":
        rates_command(arguments)
    elif arguments.command == "nets":
        nets_command(arguments)
    elif arguments.command == "pins":
        pins_command(arguments)
    else:
        annotate_command(arguments)


if __name__ == "__main__":
    main()
