#!/usr/bin/env python3
"""Copy a netlist with some ports of its top module turned into plain wires."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('--top', required=True)
parser.add_argument('--port', action='append', required=True)
parser.add_argument('netlist')
parser.add_argument('out')
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(r'\bmodule\s+' + re.escape(args.top) + r'\s*\(', text)
if not start:
    raise SystemExit(f'drop_ports: no module {args.top}')
header_end = text.index(';', start.end())
end = text.index('endmodule', header_end)
header = text[start.end():header_end]
body = text[header_end:end]
for port in args.port:
    names = [n.strip() for n in header.rstrip().rstrip(')').split(',')]
    if port not in names:
        raise SystemExit(f'drop_ports: {port} is no port of {args.top}')
    names.remove(port)
    header = ',\n    '.join(names) + ')'
    body, count = re.subn(r'\b(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'wire\2' + port + ';', body)
    if count != 1:
        raise SystemExit(f'drop_ports: no single declaration of {port}')
open(args.out, 'w').write(text[:start.end()] + header + body + text[end:])
