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


def mode_variable(config, mode, name):
    """The value of a mode's variable in a loaded configuration, as a number's text."""
    modes = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
    if len(modes) != 1:
        raise ValueError(f"{len(modes)} modes named {mode}, one expected")
    variables = modes[0].get("vars", {})
    if name not in variables:
        raise ValueError(f"mode {mode} has no variable {name}")
    value = str(variables[name])
    try:
        float(value)
    except ValueError:
        raise ValueError(f"{name} = {value!r} is not a number") from None
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration (TOML)")
    parser.add_argument("mode", help="name of the mode")
    parser.add_argument("name", help="name of the variable")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as source:
            config = tomllib.load(source)
        print(mode_variable(config, args.mode, args.name))
    except (OSError, tomllib.TOMLDecodeError, ValueError) as error:
        sys.exit(f"mode_var: {args.config}: {error}")


if __name__ == "__main__":
    main()
