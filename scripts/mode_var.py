#!/usr/bin/env python3
# ==================================================================
# mode_var.py    one variable of a mode of a sign-off configuration
# ==================================================================

# The clk_core period of a grade stands once, as a variable of mode
# func in the grade's sign-off configuration. The sign-off reads it
# there, and the build takes it from the same place with this script.

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration (TOML)")
    parser.add_argument("mode", help="name of the mode")
    parser.add_argument("name", help="name of the variable")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"mode_var: {args.config}: {error}")

    modes = [mode for mode in config.get("mode", []) if mode.get("name") == args.mode]
    if len(modes) != 1:
        sys.exit(f"mode_var: {args.config}: {len(modes)} modes named {args.mode}, one expected")
    variables = modes[0].get("vars", {})
    if args.name not in variables:
        sys.exit(f"mode_var: {args.config}: mode {args.mode} has no variable {args.name}")
    value = str(variables[args.name])
    try:
        float(value)
    except ValueError:
        sys.exit(f"mode_var: {args.config}: {args.name} = {value!r} is not a number")
    print(value)


if __name__ == "__main__":
    main()
