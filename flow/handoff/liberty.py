import argparse
import re
import sys
from pathlib import Path

# the kit's nominal conditions of each corner
CONDITIONS = {"SS": (0.63, 100), "TT": (0.70, 25), "FF": (0.77, 0)}
# Every figure is moved this far to the pessimistic side, which covers the error of interpolating
# between table points.
GUARD_PS = 2.0
SENSE = {("rise", "rise"): "positive_unate", ("fall", "fall"): "positive_unate",
         ("rise", "fall"): "negative_unate", ("fall", "rise"): "negative_unate"}


def fail(message):
    sys.exit(f"liberty: {message}")


def read(path):
    axes, clocks, pins, values = {}, {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "axis" and len(fields) > 2:
            axes[fields[1]] = [float(value) for value in fields[2:]]
        elif fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = fields[2]
        elif fields[0] == "pin" and len(fields) == 4:
            pins[fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "value" and len(fields) == 9:
            kind, port, related, rf, side, first, second, value = fields[1:]
            table = values.setdefault((kind, port, related, rf, side), {})
            table[(int(first), None if second == "-" else int(second))] = float(value)
        else:
            fail(f"{path}:{number}: unread line '{line}'")
    if set(axes) != {"transition", "load"} or not clocks or not pins:
        fail(f"{path}: no axes, clocks or pins")
    return axes, clocks, pins, values


def grid(table, rows, columns, name, guard=0.0):
    """The values as Liberty rows, every point present, each moved by the guard."""
    keys = [(i, j) for i in range(rows) for j in (range(columns) if columns else [None])]
    missing = [key for key in keys if key not in table]
    if missing:
        fail(f"{name}: no value at table points {missing[:4]}")
    if columns is None:
        return ['"' + ", ".join(f"{table[(i, None)] + guard:.4f}" for i in range(rows)) + '"']
    return ['"' + ", ".join(f"{table[(i, j)] + guard:.4f}" for j in range(columns)) + '"' for i in range(rows)]


def table_group(name, template, rows):
    lines = [f"        {name} ({template}) {{"]
    if len(rows) == 1:
        lines.append(f"          values ({rows[0]});")
    else:
        lines.append("          values (" + rows[0] + ", \\")
        lines += [f"                  {row}, \\" for row in rows[1:-1]]
        lines.append(f"                  {rows[-1]});")
    lines.append("        }")
    return lines


def merged(tables, side):
    """Point by point the later (max) or earlier (min) of several tables."""
    pick = max if side == "max" else min
    keys = set.intersection(*(set(table) for table in tables))
    return {key: pick(table[key] for table in tables) for key in keys}


def pin_body(port, direction, capacitance, clocks, values, axes, side):
    transitions, loads = len(axes["transition"]), len(axes["load"])
    guard = GUARD_PS if side == "max" else -GUARD_PS
    clock_ports = set(clocks.values())
    lines = [f"      direction : {direction};"]
    if direction == "input":
        lines.append(f"      capacitance : {capacitance:.4f};")
        lines.append(f"      max_transition : {axes['transition'][-1]:g};")
    else:
        lines.append(f"      max_capacitance : {axes['load'][-1]:g};")
    if port in clock_ports:
        lines.append("      clock : true;")
        for tree in ("max", "min"):
            group = [f"      timing () {{", f"        timing_type : {tree}_clock_tree_path;", "        timing_sense : positive_unate;"]
            for rf in ("rise", "fall"):
                table = values.get(("clock_tree", port, "-", rf, tree))
                if table is None:
                    fail(f"{port}: no {tree} insertion for {rf}")
                group += table_group(f"cell_{rf}", "tree_template", grid(table, transitions, None, f"{port} clock tree"))
            lines += group + ["      }"]
        return lines

    # setup and hold against each clock
    for check in ("setup", "hold"):
        check_side = "max" if check == "setup" else "min"
        for clock, clock_port in clocks.items():
            tables = {rf: values.get((check, port, clock, rf, check_side)) for rf in ("rise", "fall")}
            if not any(tables.values()):
                continue
            lines += [f"      timing () {{", f'        related_pin : "{clock_port}";', f"        timing_type : {check}_rising;"]
            for rf, table in tables.items():
                if table:
                    lines += table_group(f"{rf}_constraint", "check_template",
                                         grid(table, transitions, transitions, f"{port} {check}", GUARD_PS))
            lines.append("      }")

    # clock to output, late or early by library
    for clock, clock_port in clocks.items():
        delays = {rf: values.get(("clock_to_output", port, clock, rf, side)) for rf in ("rise", "fall")}
        if not any(delays.values()):
            continue
        lines += [f"      timing () {{", f'        related_pin : "{clock_port}";', "        timing_type : rising_edge;"]
        for rf, table in delays.items():
            if not table:
                continue
            slews = values.get(("output_transition", port, clock, rf, side))
            lines += table_group(f"cell_{rf}", "delay_template", grid(table, transitions, loads, f"{port} clock to output", guard))
            lines += table_group(f"{rf}_transition", "delay_template", grid(slews or {}, transitions, loads, f"{port} transition", guard))
        lines.append("      }")

    # input to output
    inputs = sorted({key[2].split(":")[0] for key in values if key[0] == "combinational" and key[1] == port})
    for source in inputs:
        found = {(key[2].split(":")[1], key[3]): (table, values[("combinational_transition",) + key[1:]])
                 for key, table in values.items()
                 if key[0] == "combinational" and key[1] == port and key[2].split(":")[0] == source and key[4] == side}
        senses = {SENSE[pair] for pair in found}
        sense = senses.pop() if len(senses) == 1 else "non_unate"
        lines += [f"      timing () {{", f'        related_pin : "{source}";', "        timing_type : combinational;",
                  f"        timing_sense : {sense};"]
        for rf in ("rise", "fall"):
            chosen = [pair for pair in found if pair[1] == rf]
            if not chosen:
                continue
            delay = merged([found[pair][0] for pair in chosen], side)
            slew = merged([found[pair][1] for pair in chosen], side)
            lines += table_group(f"cell_{rf}", "delay_template", grid(delay, transitions, loads, f"{source} to {port}", guard))
            lines += table_group(f"{rf}_transition", "delay_template", grid(slew, transitions, loads, f"{source} to {port} transition", guard))
        lines.append("      }")
    return lines


def library(name, corner, side, source, area, axes, clocks, pins, values):
    voltage, temperature = CONDITIONS[corner]
    transition_index = ", ".join(f"{value:g}" for value in axes["transition"])
    load_index = ", ".join(f"{value:g}" for value in axes["load"])
    lines = [f"library ({name}) {{",
             f'  comment : "generated by flow/handoff/liberty.py from {source.name} (flow/handoff/timing_model.tcl), {side} delays";',
             "  delay_model : table_lookup;", '  time_unit : "1ps";', "  capacitive_load_unit (1, fF);", '  voltage_unit : "1V";',
             '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";', '  leakage_power_unit : "1pW";',
             "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;", "  output_threshold_pct_rise : 50;",
             "  output_threshold_pct_fall : 50;", "  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
             "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;", "  slew_derate_from_library : 1;",
             "  nom_process : 1;", f"  nom_voltage : {voltage};", f"  nom_temperature : {temperature};",
             "  lu_table_template (delay_template) {", "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;", f'    index_1 ("{transition_index}");', f'    index_2 ("{load_index}");', "  }",
             "  lu_table_template (check_template) {", "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;", f'    index_1 ("{transition_index}");', f'    index_2 ("{transition_index}");', "  }",
             "  lu_table_template (tree_template) {", "    variable_1 : input_net_transition;", f'    index_1 ("{transition_index}");', "  }"]

    buses = {}
    for port in pins:
        if found := re.fullmatch(r"(\w+)\[(\d+)\]", port):
            buses.setdefault(found[1], []).append(int(found[2]))
    for bus, bits in buses.items():
        lines += [f"  type ({bus}) {{", "    base_type : array;", "    data_type : bit;", f"    bit_width : {len(bits)};",
                  f"    bit_from : {max(bits)};", f"    bit_to : {min(bits)};", "    downto : true;", "  }"]

    lines += [f"  cell (strsort) {{", f"    area : {area:.3f};", "    is_macro_cell : true;", "    dont_touch : true;", "    dont_use : true;"]
    written = set()
    for port, (direction, capacitance) in pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if not found:
            lines += [f"    pin ({port}) {{"] + pin_body(port, direction, capacitance, clocks, values, axes, side) + ["    }"]
            continue
        bus = found[1]
        if bus in written:
            continue
        written.add(bus)
        lines += [f"    bus ({bus}) {{", f"      bus_type : {bus};", f"      direction : {direction};"]
        for bit in sorted(buses[bus], reverse=True):
            body = pin_body(f"{bus}[{bit}]", *pins[f"{bus}[{bit}]"], clocks, values, axes, side)
            lines += [f"      pin ({bus}[{bit}]) {{"] + ["  " + line for line in body] + ["      }"]
        lines.append("    }")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("characterization", type=Path)
    parser.add_argument("--corner", required=True, choices=sorted(CONDITIONS))
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    axes, clocks, pins, values = read(args.characterization)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", args.lef.read_text(), re.M)
    if not size:
        fail(f"{args.lef}: no SIZE")
    area = float(size[1]) * float(size[2])
    arcs = 0
    for side in ("max", "min"):
        name = f"{args.prefix}_{args.corner}_{side}"
        text = library(name, args.corner, side, args.characterization, area, axes, clocks, pins, values)
        (args.output / f"{name}.lib").write_text(text)
        arcs = text.count("timing ()")
    print(f"liberty: {args.prefix}_{args.corner}_max.lib and _min.lib, {len(pins)} pins, {arcs} arcs each")


if __name__ == "__main__":
    main()
