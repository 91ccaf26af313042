#!/usr/bin/env python3
"""Timing model against the flat layout"""
import csv
import re
import sys

# Tolerances, derived in the integration guide (section Boundary timing model)
OPTIMISM_PS = 1.0
PESSIMISM_PS = 8.0
CAPACITANCE_SHARE = 0.02

# The chip's timer derates the model's delay arcs like any cell's, and the constraint arcs already hold the
# block's own derates
LATE_DERATE = 1.05
EARLY_DERATE = 0.95

# Conditions of the flat timing: ideal edges at the pins and the load of the constraints
LOAD_FF = 5.0

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_groups(text):
    """Liberty text as nested groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                position = close + 1
        else:
            position += 1
    return root


def numbers(value):
    return [float(word) for word in ",".join(value).split(",") if word.strip()]


def table_value(table, templates, load):
    """A table at zero transition, interpolated in load where the template has one."""
    values = numbers(table[2]["values"][0])
    template = templates.get(table[1][0]) if table[1] else None
    if template is None:
        return values[0]
    variables = [template[2][name] for name in ("variable_1", "variable_2") if name in template[2]]
    indexes = [numbers((table[2].get(name) or template[2][name])[0]) for name in ("index_1", "index_2")[:len(variables)]]
    for variable, index in zip(variables, indexes):
        if variable != "total_output_net_capacitance" and index[0] != 0.0:
            sys.exit(f"FAIL  timing_model  table {table[1][0]} starts at {variable} {index[0]}, not at zero")
    if "total_output_net_capacitance" not in variables:
        return values[0]
    axis = variables.index("total_output_net_capacitance")
    loads = indexes[axis]
    row = values[:len(loads)] if axis == 1 else values[::len(indexes[1])] if len(indexes) > 1 else values
    low = max([0] + [position for position in range(len(loads) - 1) if loads[position] <= load])
    share = (load - loads[low]) / (loads[low + 1] - loads[low])
    return row[low] + share * (row[low + 1] - row[low])


def model_figures(path):
    """{(port, clock, check): ps} and {clock pin: fF} of the model."""
    with open(path) as file:
        root = parse_groups(file.read())
    library = root[3][0]
    templates = {group[1][0]: group for group in library[3] if group[0] == "lu_table_template"}
    cell = next(group for group in library[3] if group[0] == "cell")
    pins = []
    for group in cell[3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")
    figures = {}
    capacitance = {}
    for pin in pins:
        name = pin[1][0]
        load = LOAD_FF + float(pin[2].get("capacitance", 0.0))
        if pin[2].get("clock") == "true":
            capacitance[name] = float(pin[2]["capacitance"])
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            clock = timing[2].get("related_pin", "")
            tables = {child[0]: table_value(child, templates, load) for child in timing[3]}
            if kind == "rising_edge":
                # The model writes its early delays in the arcs that carry an sdf_cond
                check = "output_min" if "sdf_cond" in timing[2] else "output_max"
                delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
                value = min(delays) if check == "output_min" else max(delays)
            else:
                check = kind.split("_")[0]
                value = max(tables[key] for key in ("rise_constraint", "fall_constraint") if key in tables)
            key = (name, clock, check)
            pick = min if check == "output_min" else max
            figures[key] = pick(figures[key], value) if key in figures else value
    return figures, capacitance


def flat_figures(path):
    figures = {}
    capacitance = {}
    groups = {}
    exceptions = set()
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["check"] == "capacitance":
                capacitance[row["port"]] = float(row["value_ps"])
                continue
            key = (row["port"], row["clock"], row["check"])
            groups[row["port"]] = row["group"]
            if row["path_delay"] == "1":
                exceptions.add(key)
            value = float(row["value_ps"])
            pick = min if row["check"] == "output_min" else max
            figures[key] = pick(figures[key], value) if key in figures else value
    return figures, capacitance, groups, exceptions


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_model.py MODEL.lib PORT_TIMING.csv")
    model_path, flat_path = sys.argv[1:]
    print(f"model check: {model_path} against {flat_path}")
    model, model_capacitance = model_figures(model_path)
    flat, flat_capacitance, groups, exceptions = flat_figures(flat_path)
    print(f"model check: {len(model)} model arcs, {len(flat)} flat path ends")

    # Compare every port's figures, grouped by interface. A model that asks less than the layout needs is
    # optimistic: a smaller setup, hold or latest output, or a larger earliest output.
    summary = {}
    failures = []
    excepted = {(port, clock) for port, clock, _ in exceptions}
    for key in sorted(set(model) | set(flat)):
        port, clock, check = key
        group = groups.get(port, "other")
        entry = summary.setdefault((group, check), {"ports": 0, "model": None, "flat": None, "worst": 0.0, "left": 0})
        if (port, clock) in excepted:
            entry["left"] += 1
            continue
        if key not in model or key not in flat:
            failures.append(f"{port} {check} against {clock}: only in the {'model' if key in model else 'flat timing'}")
            continue
        derate = {"output_max": LATE_DERATE, "output_min": EARLY_DERATE}.get(check, 1.0)
        value = model[key] * derate
        difference = value - flat[key]
        optimism = difference if check == "output_min" else -difference
        pick = min if check == "output_min" else max
        entry["ports"] += 1
        entry["model"] = value if entry["model"] is None else pick(entry["model"], value)
        entry["flat"] = flat[key] if entry["flat"] is None else pick(entry["flat"], flat[key])
        entry["worst"] = max(entry["worst"], difference, key=abs)
        if optimism > OPTIMISM_PS or -optimism > PESSIMISM_PS:
            failures.append(f"{port} {check} against {clock}: model {value:.2f} ps, flat {flat[key]:.2f} ps")

    print(f"{'group':12} {'check':11} {'ports':>5} {'model ps':>9} {'flat ps':>9} {'worst diff':>10}")
    for (group, check), entry in sorted(summary.items()):
        if entry["ports"]:
            print(f"{group:12} {check:11} {entry['ports']:5d} {entry['model']:9.2f} {entry['flat']:9.2f} {entry['worst']:10.2f}")
        if entry["left"]:
            print(f"{group:12} {check:11} {entry['left']:5d} not compared: set_max_delay -ignore_clock_latency, which no arc holds")

    # Compare the clock pins' load
    for clock, value in sorted(flat_capacitance.items()):
        if clock not in model_capacitance:
            failures.append(f"{clock}: no capacitance in the model")
            continue
        share = abs(model_capacitance[clock] - value) / value
        print(f"clock        {clock:11} model {model_capacitance[clock]:.3f} fF, flat {value:.3f} fF")
        if share > CAPACITANCE_SHARE:
            failures.append(f"{clock} capacitance: model {model_capacitance[clock]:.3f} fF, flat {value:.3f} fF")

    for line in failures[:20]:
        print(f"FAIL  {line}")
    if failures:
        print(f"FAIL  timing_model  {len(failures)} figures off by more than {OPTIMISM_PS} ps optimistic, "
              f"{PESSIMISM_PS} ps pessimistic or {CAPACITANCE_SHARE:.0%}")
        sys.exit(1)
    print(f"PASS  timing_model  every port within {OPTIMISM_PS} ps optimistic and {PESSIMISM_PS} ps pessimistic, "
          f"every clock pin within {CAPACITANCE_SHARE:.0%}")


if __name__ == "__main__":
    main()
