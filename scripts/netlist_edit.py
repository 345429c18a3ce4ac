#!/usr/bin/env python3
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

case_file, source, target = sys.argv[1:]
case = json.load(open(case_file))
try:
    text, old = netlist.replace_pin(open(source).read(), case["instance"], case["pin"], case["value"])
except ValueError as error:
    sys.exit(f"{source}: {error}")
open(target, "w").write(text)
print(f"{target}: {case['instance']}/{case['pin']} tied to {case['value']}, was {old}")
