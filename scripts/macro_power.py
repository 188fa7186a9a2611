#!/usr/bin/env python3
"""The partition power that a top's configuration counts against the partition's own sign-off.

Usage: macro_power.py TOP.toml:PARTITION_REPORT.json ...

A top's [power] table counts each partition at macro_mw.teq_partition, since the partition's
timing views carry no power. That figure must be the partition's measured power_mw rounded up to
the next 0.1 mW: not below it, and less than 0.1 mW above. Exits 1 otherwise, or when a file or
figure is missing.
"""
import json
import sys
import tomllib


def check(argument):
    config, report = argument.split(":")
    try:
        counted = tomllib.load(open(config, "rb"))["power"]["macro_mw"]["teq_partition"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"macro-power: FAIL {config}: no power.macro_mw.teq_partition ({error})")
        return 1
    try:
        measured = json.load(open(report))["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        print(f"macro-power: FAIL {report}: no power_mw figure ({error})")
        return 1
    if measured - 1e-9 <= counted < measured + 0.1:
        print(f"macro-power: pass {config} counts {counted} mW, the partition measured {measured:.3f} mW")
        return 0
    print(f"macro-power: FAIL {config} counts {counted} mW, the partition measured {measured:.3f} mW "
          f"({report}), so it must count {int(measured * 10 + 1 - 1e-9) / 10:.1f} mW")
    return 1


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    sys.exit(1 if sum(check(argument) for argument in arguments) else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
