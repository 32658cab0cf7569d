#!/usr/bin/env python3
"""Rename nets that share their name with an instance in the same module.

Verilog keeps nets and instances in one name space per module, and Verilator
refuses a netlist where a net and an instance have the same name (its C++
output cannot hold both). The row's clock trunk script names some nets after
the buffer that drives them, so for simulation each such net is renamed to
NAME_net in its declaration and in every connection. Instances, ports and all
other names stay as they are.

usage: unclash_names.py IN OUT
"""
import re
import sys

ident = r'(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)'
inst_re = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(' + ident + r')\s*\(')
wire_re = re.compile(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(' + ident + r')\s*;')
keywords = {'module', 'wire', 'input', 'output', 'inout', 'assign', 'reg', 'endmodule'}


def main(src, dst):
    text = open(src).read()
    out = []
    renamed = 0
    for module in re.split(r'(?m)^(?=module\s)', text):
        instances, wires = set(), set()
        for line in module.splitlines():
            m = inst_re.match(line)
            if m and m.group(1) not in keywords:
                instances.add(m.group(2).strip())
            m = wire_re.match(line)
            if m:
                wires.add(m.group(1).strip())
        clash = instances & wires
        if clash:
            pattern = re.compile(r'(?<=[(\s,{])(' + '|'.join(re.escape(n) for n in sorted(clash, key=len, reverse=True))
                                 + r')(?=[\s)\[,;}])')
            lines = []
            for line in module.splitlines(keepends=True):
                m = inst_re.match(line)
                if m and m.group(1) not in keywords:
                    head, tail = line[:m.end()], line[m.end():]
                    tail, n = pattern.subn(lambda x: x.group(1) + '_net', tail)
                    line = head + tail
                else:
                    line, n = pattern.subn(lambda x: x.group(1) + '_net', line)
                renamed += n
                lines.append(line)
            module = ''.join(lines)
        out.append(module)
    open(dst, 'w').write(''.join(out))
    print(f'unclash: {renamed} references renamed')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
