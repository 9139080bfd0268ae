#!/usr/bin/env python3
"""Condense a rumur counterexample: the failure, then each step with the values it set."""
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
try:
    start = next(i for i, line in enumerate(lines) if 'error trace for the error' in line)
except StopIteration:
    sys.exit('no counterexample in ' + sys.argv[1])

failure = next(line.strip() for line in lines[start + 1:] if line.strip())
print(failure)
step = 0
for line in lines[start + 1:]:
    if line.startswith('End of the error trace'):
        break
    fired = re.match(r'^(Rule|Startstate) (.*) fired\.$', line)
    if fired:
        print(f'{step:3d} {fired.group(2)}')
        step += 1
        continue
    value = re.match(r'^([\w\[\]\.]+):(.+)$', line)
    if value and value.group(2) != 'Undefined' and step > 1:
        print(f'      {value.group(1)} = {value.group(2)}')
