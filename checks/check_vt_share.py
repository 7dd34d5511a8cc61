#!/usr/bin/env python3
import re
import sys

# Fill, tap and decap cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
FLAVOUR = re.compile(r'_ASAP7_75t_(SL|L|R)$')
SLVT_LIMIT_PCT = 25.0


def main():
    if len(sys.argv) != 2:
        print('usage: check_vt_share.py DEF')
        return 2
    counts = {'SL': 0, 'L': 0, 'R': 0}
    in_components = False
    unparsed = 0
    with open(sys.argv[1]) as text:
        for line in text:
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                in_components = False
                continue
            if not in_components or not line.lstrip().startswith('- '):
                continue
            master = line.split()[2]
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour is None:
                unparsed += 1
                print('  no threshold flavour in %s' % master)
                continue
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0 or unparsed:
        print('FAIL vt_share: %d cells read, %d without a flavour' % (total, unparsed))
        return 1
    share = {key: 100.0 * value / total for key, value in counts.items()}
    print('vt_share: %d cells, SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)'
          % (total, counts['SL'], share['SL'], counts['L'], share['L'], counts['R'], share['R']))
    if share['SL'] > SLVT_LIMIT_PCT:
        print('FAIL vt_share: SLVT %.1f%% of cells, above %.0f%%' % (share['SL'], SLVT_LIMIT_PCT))
        return 1
    print('PASS vt_share: SLVT %.1f%% of cells, at most %.0f%%' % (share['SL'], SLVT_LIMIT_PCT))
    return 0


if __name__ == '__main__':
    sys.exit(main())
