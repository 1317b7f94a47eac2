#!/usr/bin/env python3
"""SLVT share of each level's final-stage report against requirement 7 (at most 25% of cells).

  python3 flow/common/check_vt_share.py LEVEL=REPORT [LEVEL=REPORT ...]
"""
import re
import sys

LIMIT_PCT = 25.0


def share(path):
    try:
        text = open(path).read()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    cells = re.findall(r"^cells (\d+)\b", text, re.MULTILINE)
    slvt = re.findall(r"^slvt (\d+) cells, ([0-9.]+)%$", text, re.MULTILINE)
    if len(cells) != 1 or len(slvt) != 1:
        return None, f"{path} has {len(cells)} cells lines and {len(slvt)} slvt lines, expected one of each"
    total = int(cells[0])
    count = int(slvt[0][0])
    if total == 0:
        return None, f"{path} counts no cells"
    percent = 100.0 * count / total
    if abs(percent - float(slvt[0][1])) > 0.05:
        return None, f"{path} prints {slvt[0][1]}% for {count} of {total} cells"
    return (count, total, percent), None


def main(arguments):
    if not arguments:
        sys.exit(__doc__.strip())
    failed = False
    for argument in arguments:
        level, _, path = argument.partition("=")
        found, error = share(path)
        if error:
            print(f"vt_share {level}: FAIL, {error}")
            failed = True
            continue
        count, total, percent = found
        verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"vt_share {level}: {verdict}, {count} SLVT of {total} cells, {percent:.3f}% (limit {LIMIT_PCT:.0f}%)")
    print(f"check_vt_share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
