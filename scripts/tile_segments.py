#!/usr/bin/env python3
"""The hardened tile against the top's WALK_SEGMENTS.

ttr_top passes its WALK_SEGMENTS to the eight ttr_tile instances, so the RTL
that the top's testbench runs has the tiles at the top's count, while the top's
layout takes the tile as hardened. This check fails unless the two agree:

- both synthesis summaries name the same WALK_SEGMENTS;
- the tile's abstract has walk_break[0] to walk_break[12 (S - 1) - 1] and no
  other walk_break pin;
- the top's synthesized netlist instantiates ttr_tile eight times by its own
  cell name (u_tile0 to u_tile7), with no parameter.

usage: tile_segments.py TILE_SUMMARY TOP_SUMMARY TILE_LEF TOP_NETLIST
"""
import re
import sys


def segments(path):
    found = []
    with open(path) as summary:
        for line in summary:
            match = re.fullmatch(r'parameters\s+WALK_SEGMENTS=(\d+)\s*', line)
            if match:
                found.append(int(match.group(1)))
    if len(found) != 1:
        raise ValueError(f'{path}: {len(found)} lines "parameters WALK_SEGMENTS=N", expected 1')
    return found[0]


def break_pins(path):
    pins = set()
    with open(path) as lef:
        for line in lef:
            match = re.match(r'\s*PIN\s+walk_break\[(\d+)\]\s*$', line)
            if match:
                pins.add(int(match.group(1)))
    return pins


def tile_instances(path):
    plain = set()
    with_parameters = []
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if re.match(r'\s*ttr_tile\s*#', line):
                with_parameters.append(number)
            match = re.match(r'\s*ttr_tile\s+([A-Za-z_]\w*)\s*\(', line)
            if match:
                plain.add(match.group(1))
    return plain, with_parameters


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[-1])
        return 2
    tile_summary, top_summary, tile_lef, top_netlist = argv[1:]
    failures = []
    try:
        tile_count = segments(tile_summary)
        top_count = segments(top_summary)
        pins = break_pins(tile_lef)
        plain, with_parameters = tile_instances(top_netlist)
    except (OSError, ValueError) as error:
        print(f'FAIL tile segments: {error}')
        return 1

    print(f'tile hardened at WALK_SEGMENTS {tile_count}, top synthesized at {top_count}')
    if tile_count != top_count:
        failures.append(f'the tile has {tile_count} segments and the top {top_count}')

    width = 12 * (top_count - 1)
    print(f'tile abstract: {len(pins)} walk_break pins, {width} expected')
    if pins != set(range(width)):
        failures.append(f'walk_break pins are not 0 to {width - 1}')

    expected = {f'u_tile{index}' for index in range(8)}
    print(f'top netlist: {len(plain)} ttr_tile instances without parameters, '
          f'{len(with_parameters)} with')
    if with_parameters:
        failures.append(f'ttr_tile with parameters at lines {with_parameters[:5]}')
    if plain != expected:
        failures.append(f'ttr_tile instances {sorted(plain)}, expected u_tile0 to u_tile7')

    for failure in failures:
        print(f'FAIL tile segments: {failure}')
    if failures:
        return 1
    print('PASS tile segments: the hardened tile and the top agree on WALK_SEGMENTS')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
