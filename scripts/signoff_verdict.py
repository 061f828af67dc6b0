#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: signoff_verdict.py REPORT.json VERDICT[,VERDICT] [CHECK ...]")
        return 2
    path, allowed, checks = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        statuses = {name: report["checks"][name]["status"] if name in report["checks"] else "missing"
                    for name in checks}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("verdict FAIL: %s cannot be read (%s)" % (path, error))
        return 2
    failed = [name for name, status in statuses.items() if status != "pass"]
    if verdict not in allowed or failed:
        print("verdict FAIL: %s gives %s%s, wanted %s" % (
            path, verdict, "".join(", %s %s" % (name, statuses[name]) for name in failed), " or ".join(allowed)))
        return 1
    print("verdict %s: %s%s" % (verdict, path, "".join(", %s pass" % name for name in checks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
