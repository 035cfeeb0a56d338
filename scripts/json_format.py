#!/usr/bin/env python3
"""Print a line of text with the {dotted.paths} in it filled from a JSON file."""
import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: json_format.py FILE TEMPLATE")
    try:
        data = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"json_format: cannot read {sys.argv[1]}: {error}")

    def field(match):
        value = data
        for key in match.group(1).split("."):
            if isinstance(value, list) and key.isdigit() and int(key) < len(value):
                value = value[int(key)]
            elif isinstance(value, dict) and key in value:
                value = value[key]
            else:
                sys.exit(f"json_format: {sys.argv[1]}: no field {match.group(1)}")
        if isinstance(value, float):
            return f"{value:.1f}"
        if isinstance(value, list):
            return " and ".join(str(item) for item in value)
        return str(value)

    print(re.sub(r"\{([\w.]+)\}", field, sys.argv[2]))


if __name__ == "__main__":
    main()
