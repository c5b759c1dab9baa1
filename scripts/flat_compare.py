# Flat timing against the top on lane views

import argparse
import os
import sys

BINDING = {"SS": "setup", "FF": "hold"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--directory", required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--estimated", action="store_true")
    return parser.parse_args()


def read_session(directory, session):
    status_file = os.path.join(directory, f"{session}.status")
    result_file = os.path.join(directory, f"{session}.result")
    if not os.path.isfile(status_file):
        return None, {}
    with open(status_file) as handle:
        status = int(handle.read().strip() or 2)
    figures = {}
    if os.path.isfile(result_file):
        with open(result_file) as handle:
            for line in handle:
                name, value = line.split()
                figures[name] = value
    return status, figures


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def row(label, flat, abstract):
    difference = ""
    if number(flat) is not None and number(abstract) is not None:
        difference = f"{number(flat) - number(abstract):+.1f}"
    print(f"flat-compare: {label:28s} {flat or '-':>10s} {abstract or '-':>10s} {difference:>10s}", flush=True)


def main():
    arguments = parse_arguments()
    if arguments.estimated:
        print("flat-compare: parasitics estimated from placement and ideal clocks, for development only")
    sessions = {}
    problems = []
    for session in arguments.sessions:
        status, figures = read_session(arguments.directory, session)
        sessions[session] = figures
        view = session.split("_")[0]
        if status is None or (status not in (0, 1)) or not figures:
            problems.append(f"{session} could not run")
        elif status == 1 and view == "flat":
            problems.append(f"{session} missed")

    modes = sorted({session.split("_")[1] for session in arguments.sessions})
    corners = [corner for corner in ("SS", "FF") if any(session.endswith(corner) for session in arguments.sessions)]
    for mode in modes:
        for corner in corners:
            check = BINDING[corner]
            flat = sessions.get(f"flat_{mode}_{corner}", {})
            abstract = sessions.get(f"abstract_{mode}_{corner}", {})
            print(f"flat-compare: {mode} at {corner}, {check} in ps", flush=True)
            print(f"flat-compare: {'':28s} {'flat':>10s} {'lane views':>10s} {'difference':>10s}", flush=True)
            for measure in ("wns", "tns"):
                name = f"{check}_{measure}"
                row(f"{check} {measure.upper()}", flat.get(name), abstract.get(name))
            for name in sorted(key for key in flat if key.startswith("u_lane") and key.endswith(check)):
                lane, direction, _ = name.rsplit("_", 2)
                row(f"{lane} {direction}s", flat.get(name), abstract.get(name))
            row("drivers without parasitics", flat.get("unannotated_drivers"), abstract.get("unannotated_drivers"))

    if arguments.estimated:
        print("flat-compare: these figures rest on estimated parasitics and are not a flat sign-off")
    if problems:
        print(f"flat-compare: FAIL, {'; '.join(problems)}", flush=True)
        sys.exit(1)
    print("flat-compare: PASS, every flat session meets its binding check", flush=True)


if __name__ == "__main__":
    main()
