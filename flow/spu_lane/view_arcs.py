# Lane timing view from the model and the measured arcs

import argparse
import re
import sys

# The model prints five decimals, so a measurement of the same arc agrees to within this.
NOMINAL_TOLERANCE = 0.01

PIN = re.compile(r'(\n    pin\("([^"]+)"\) \{)(.*?)(\n    \})', re.S)
TIMING = re.compile(r'(\n      timing\(\) \{)(.*?)(\n      \})', re.S)
SCALAR = re.compile(r'(\n        (rise|fall)_constraint)\(scalar\) \{\s*values\("([^"]+)"\);\s*\}')
DELAY = re.compile(r'(\n        cell_(rise|fall))\((\w+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);\s*\}')
TEMPLATE = re.compile(r'\n  lu_table_template\((\w+)\) \{.*?\n  \}', re.S)
HANDLED = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def values_line(row):
    return ", ".join(f"{value:.5f}" for value in row)


def read_arcs(path):
    arcs = {"check": {}, "output": {}, "nominal": {}, "shift": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("clock_slews", "data_slews"):
                arcs[kind] = [float(value) for value in fields[1:]]
            elif kind == "output_side":
                arcs[kind] = fields[1]
            elif kind == "check":
                name, check, rf, clock_slew, data_slew, value = fields[1:]
                arcs["check"].setdefault((name, check, rf), {})[(float(clock_slew), float(data_slew))] = float(value)
            elif kind == "output":
                name, rf, clock_slew, late, early = fields[1:]
                arcs["output"].setdefault((name, rf), {})[float(clock_slew)] = (float(late), float(early))
            elif kind == "shift":
                name, clock, check, rf, clock_slew, data_slew, value = fields[1:]
                arcs["shift"].setdefault((name, clock, check, rf), {})[(float(clock_slew), float(data_slew))] = float(value)
            elif kind == "nominal":
                name, check, rf, value = fields[1:]
                arcs["nominal"][(name, check, rf)] = float(value)
            else:
                sys.exit(f"view-arcs: FAIL, unknown line in {path}: {line.strip()}")
    for key in ("clock_slews", "data_slews", "output_side"):
        if key not in arcs:
            sys.exit(f"view-arcs: FAIL, {path} gives no {key}")
    return arcs


def check_table(arcs, name, check, rf, kind="check", key=None):
    table = arcs[kind].get(key if key else (name, check, rf))
    if table is None:
        sys.exit(f"view-arcs: FAIL, no {check} arc measured for {name} {rf}")
    rows = []
    for clock_slew in arcs["clock_slews"]:
        row = []
        for data_slew in arcs["data_slews"]:
            if (clock_slew, data_slew) not in table:
                sys.exit(f"view-arcs: FAIL, {name} {check} {rf} lacks clock slew {clock_slew}, data slew {data_slew}")
            row.append(table[(clock_slew, data_slew)])
        rows.append(row)
    return rows


def table_text(head, template, index_1, index_2, rows):
    lines = [f"{head}({template}) {{",
             f'          index_1("{values_line(index_1)}");',
             f'          index_2("{values_line(index_2)}");',
             "          values(" + ", ".join(f'"{values_line(row)}"' for row in rows) + ");",
             "        }"]
    return "\n".join(lines)


def main():
    arguments = parse_arguments()
    arcs = read_arcs(arguments.arcs)
    with open(arguments.model) as handle:
        text = handle.read()

    counts = {"setup": 0, "hold": 0, "output": 0, "nominal": 0, "limited": 0, "shift": 0}
    worst_nominal = 0.0
    load_templates = {}

    # Rewrite the arcs of one timing group
    def timing_group(name, match):
        nonlocal worst_nominal
        body = match.group(2)
        kind = re.search(r"timing_type : (\w+);", body)
        if not kind or kind.group(1) not in HANDLED:
            sys.exit(f"view-arcs: FAIL, {name} has an arc of a type that is not handled: "
                     f"{kind.group(1) if kind else 'none'}")
        kind = kind.group(1)

        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]

            def constraint(scalar):
                nonlocal worst_nominal
                rf = scalar.group(2)
                model_value = float(scalar.group(3))
                nominal = arcs["nominal"].get((name, check, rf))
                if nominal is None:
                    sys.exit(f"view-arcs: FAIL, no nominal {check} arc measured for {name} {rf}")
                worst_nominal = max(worst_nominal, abs(nominal - model_value))
                if abs(nominal - model_value) > NOMINAL_TOLERANCE:
                    sys.exit(f"view-arcs: FAIL, {name} {check} {rf} measures {nominal:.3f} ps against the "
                             f"model's {model_value:.3f} ps under the model's own conditions")
                counts[check] += 1
                counts["nominal"] += 1
                rows = check_table(arcs, name, check, rf)
                return table_text(scalar.group(1), "clock_data_slews", arcs["clock_slews"], arcs["data_slews"], rows)

            body, replaced = SCALAR.subn(constraint, body)
            if replaced != 2:
                sys.exit(f"view-arcs: FAIL, {name} {kind} holds {replaced} scalar constraints, not 2")

        elif kind == "rising_edge":

            def delay(table):
                rf = table.group(2)
                template = table.group(3)
                loads = numbers(table.group(4))
                row = numbers(table.group(5))
                load_templates[template] = loads
                measured = arcs["output"].get((name, rf))
                if measured is None or 0.0 not in measured:
                    sys.exit(f"view-arcs: FAIL, no clock-to-output delay measured for {name} {rf}")
                reference = measured[0.0][0]
                rows = []
                for clock_slew in arcs["clock_slews"]:
                    if clock_slew not in measured:
                        sys.exit(f"view-arcs: FAIL, {name} {rf} lacks clock slew {clock_slew}")
                    late, early = measured[clock_slew]
                    shift = (late if arcs["output_side"] == "max" else early) - reference
                    rows.append([value + shift for value in row])
                counts["output"] += 1
                return table_text(table.group(1), f"clock_slew_{template}", arcs["clock_slews"], loads, rows)

            body, replaced = DELAY.subn(delay, body)
            if replaced != 2:
                sys.exit(f"view-arcs: FAIL, {name} rising_edge holds {replaced} delay tables, not 2")

        return match.group(1) + body + match.group(3)

    # Give every input pin the slew limit at which its tables end
    # write_timing_model sets no slew limit, so that neither the top's repair nor sign-off's
    # electrical group judged the slew at a lane's inputs: on the routed top of the whole run of
    # commit fc1eacc, lane 7's scan_in[0] read 1,781.7 ps at SS on extracted wires, driven from
    # the west edge of the die (runs/top_seventeenth_pass.rst). The arcs are measured up to the
    # largest data slew, which is also the cells' own limit.
    max_transition = max(arcs["data_slews"])

    # Add the arcs of pins that the model's mode holds constant
    # The functional mode holds scan_en at 0, so the model has no arc on it; abstract.tcl measures
    # one setup and one hold arc for each clock with the pin free, which the shift mode reads.
    shift_pins = {}
    for (name, clock, check, rf) in arcs["shift"]:
        shift_pins.setdefault(name, set()).add(clock)

    def shift_groups(name):
        groups = []
        for clock in sorted(shift_pins[name]):
            for check in ("setup", "hold"):
                lines = ["", "      timing() {", f'        related_pin : "{clock}";',
                         f"        timing_type : {check}_rising;"]
                for rf in ("rise", "fall"):
                    rows = check_table(arcs, name, check, rf, "shift", (name, clock, check, rf))
                    lines.append(table_text(f"        {rf}_constraint", "clock_data_slews", arcs["clock_slews"],
                                            arcs["data_slews"], rows))
                    counts["shift"] += 1
                lines.append("      }")
                groups.append("\n".join(lines))
        return "".join(groups)

    def pin(match):
        name = match.group(2)
        body = TIMING.sub(lambda group: timing_group(name, group), match.group(3))
        if name in shift_pins:
            if TIMING.search(body):
                sys.exit(f"view-arcs: FAIL, {name} has arcs in the model, so it is not held constant there")
            body += shift_groups(name)
        if re.search(r"\n      direction : input;", body):
            if "max_transition" in body:
                sys.exit(f"view-arcs: FAIL, {name} already has a slew limit")
            body = body.replace("\n      direction : input;",
                                f"\n      direction : input;\n      max_transition : {max_transition:.5f};", 1)
            counts["limited"] += 1
        return match.group(1) + body + match.group(4)

    text = PIN.sub(pin, text)

    # Check that every measured arc found its place
    if counts["nominal"] != len(arcs["nominal"]):
        sys.exit(f"view-arcs: FAIL, {len(arcs['nominal'])} arcs measured, {counts['nominal']} in the model")
    if counts["shift"] != len(arcs["shift"]):
        sys.exit(f"view-arcs: FAIL, {len(arcs['shift'])} arcs measured with a pin free, "
                 f"{counts['shift']} in the model's pins")
    if counts["output"] != len(arcs["output"]):
        sys.exit(f"view-arcs: FAIL, {len(arcs['output'])} output arcs measured, {counts['output']} in the model")

    # Add the table templates after the model's own
    templates = list(TEMPLATE.finditer(text))
    if not templates:
        sys.exit("view-arcs: FAIL, the model defines no table template")
    added = ["",
             "  lu_table_template(clock_data_slews) {",
             "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;",
             f'    index_1("{values_line(arcs["clock_slews"])}");',
             f'    index_2("{values_line(arcs["data_slews"])}");',
             "  }"]
    for template, loads in sorted(load_templates.items()):
        added += [f"  lu_table_template(clock_slew_{template}) {{",
                  "    variable_1 : input_net_transition;",
                  "    variable_2 : total_output_net_capacitance;",
                  f'    index_1("{values_line(arcs["clock_slews"])}");',
                  f'    index_2("{values_line(loads)}");',
                  "  }"]
    end = templates[-1].end()
    text = text[:end] + "\n".join(added) + text[end:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    if not counts["limited"]:
        sys.exit("view-arcs: FAIL, the model has no input pin")
    print(f"view-arcs: {counts['setup']} setup and {counts['hold']} hold arcs with OCV, "
          f"{counts['output']} clock-to-output tables ({arcs['output_side']} side), "
          f"{counts['limited']} input pins limited to {max_transition:g} ps of slew, "
          f"{counts['shift']} constraint tables on {len(shift_pins)} pins free in the shift mode, "
          f"model matched to {worst_nominal:.3f} ps", flush=True)


if __name__ == "__main__":
    main()
