# Flow settings reader

import re


def read(path):
    """Return the 'set NAME VALUE' lines of a Tcl settings file as a dict."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, text = match.groups()
            text = text.strip("{}\"")
            try:
                values[name] = int(text)
            except ValueError:
                try:
                    values[name] = float(text)
                except ValueError:
                    values[name] = text
    return values
