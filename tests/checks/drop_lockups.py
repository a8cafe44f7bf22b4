#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# every lockup latch becomes a plain buffer between the same nets
pattern = re.compile(r"sg13g2_dllrq_1 (\S+) \((.*?)\);", re.S)


def as_buffer(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    return f"sg13g2_buf_1 {match.group(1)} (.A({pins['D']}), .X({pins['Q']}));"


text, count = pattern.subn(as_buffer, text)
if count == 0:
    sys.exit(f"{source}: no lockup latch found")
open(target, "w").write(text)
print(f"{count} lockup latches replaced by buffers in {target}")
