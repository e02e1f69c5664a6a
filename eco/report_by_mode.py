#!/usr/bin/env python3
"""Release 1.1's report by mode, written by flow/report_by_mode.py.

The sign-off run of signoff/vireo_eco.toml names two final databases among
its inputs: the ECO's, and release 1.0's, which its [frozen] table compares
against. The report is about the first, so release 1.0's (--start) is taken
out of the inputs before flow/report_by_mode.py reads them; every other
argument goes to it unchanged.
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import report_by_mode  # noqa: E402


def main():
    arguments = sys.argv[1:]
    if "--start" not in arguments or arguments.index("--start") + 1 >= len(arguments):
        report_by_mode.fail("eco/report_by_mode.py: --start names no database")
    index = arguments.index("--start")
    start = arguments[index + 1]
    del arguments[index:index + 2]
    read_report = report_by_mode.read_report

    def without_start(folder):
        report = read_report(folder)
        if start not in report["inputs"]:
            report_by_mode.fail(f"{folder}/report.json does not name {start} among its inputs")
        del report["inputs"][start]
        return report

    report_by_mode.read_report = without_start
    sys.argv = [sys.argv[0]] + arguments
    report_by_mode.main()


if __name__ == "__main__":
    main()
