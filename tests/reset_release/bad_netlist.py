#!/usr/bin/env python3
import re
import sys

SYNCHRONIZER = r'u_clock_mux.u_sync_want_ls'


def instance(text, name):
    # the one statement of an instance, by its escaped name with or without the synthesis suffix
    pattern = re.compile(r'^ *\S+ +\\' + re.escape(name) + r'(\$\S*)? +\(', re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f'bad netlist: {len(found)} instances named {name}, not 1')
    end = text.index(';', found[0].end())
    return found[0].start(), end


def data_pin(text, start, end, name):
    found = list(re.finditer(r'\.D\(([^()]*)\)', text[start:end]))
    if len(found) != 1:
        sys.exit(f'bad netlist: {len(found)} D pins on {name}, not 1')
    return start + found[0].start(1), start + found[0].end(1)


source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

first = f'{SYNCHRONIZER}.stage[0]'
second = f'{SYNCHRONIZER}.stage[1]'
begin, stop = data_pin(text, *instance(text, first), first)
select = text[begin:stop].strip()
begin, stop = data_pin(text, *instance(text, second), second)
if text[begin:stop].strip() == select:
    sys.exit(f'bad netlist: {second} already takes {select}')

# the second stage samples the select directly, so the first stage loses its only load
text = text[:begin] + select + (' ' if select.startswith('\\') else '') + text[stop:]
with open(target, 'w') as out:
    out.write(text)
print(f'bad netlist: {second}/D now takes {select} in {target}')
