#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(";")
names = [name.strip() for name in re.sub(r"^.*?\(", "", text[:header_end], flags=re.S).rstrip(")").split(",")]
kept = [name for name in names if name not in ports]
head = re.match(r"(.*?module\s+\S+\s*\()", text, re.S).group(1)
header = head + ",\n    ".join(kept) + ")"
body = text[header_end:]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r";", r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output {port} in the first module")
open(target, "w").write(header + body)
