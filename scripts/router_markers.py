#!/usr/bin/env python3
"""Count a detailed router's markers (an -output_drc report) by type, layer and
10 um window.  usage: router_markers.py LABEL=REPORT ..."""
import collections
import re
import sys

MARKER = re.compile(r'violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - '
                    r'\(([\d.]+), ([\d.]+)\) on Layer (\S+)')

for argument in sys.argv[1:]:
    label, path = argument.split('=', 1)
    with open(path) as stream:
        text = stream.read()
    markers = MARKER.findall(text)
    if len(markers) != text.count('violation type:'):
        sys.exit(f'router_markers: {path}: {text.count("violation type:")} markers, {len(markers)} read')
    windows = collections.Counter((int(float(m[2]) // 10) * 10, int(float(m[3]) // 10) * 10) for m in markers)
    supply = sum(1 for m in markers if 'net:VDD' in m[1] or 'net:VSS' in m[1])
    print(f'\n{label}: {len(markers)} markers, {supply} with a supply net')
    print('  by type:  ' + ', '.join(f'{k} {v}' for k, v in collections.Counter(m[0] for m in markers).most_common()))
    print('  by layer: ' + ', '.join(f'{k} {v}' for k, v in collections.Counter(m[6] for m in markers).most_common()))
    print('  windows (x, y um):  ' + ', '.join(f'({x}, {y}) {v}' for (x, y), v in windows.most_common(8)))
