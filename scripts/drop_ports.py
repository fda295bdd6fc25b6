#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("source")
parser.add_argument("target")
options = parser.parse_args()

text = open(options.source).read()
header = re.search(r"\bmodule\s+\\?" + re.escape(options.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    raise SystemExit(f"drop_ports: module {options.top} not found in {options.source}")
end = text.find("endmodule", header.end())
body = text[header.end():end]

ports = [port.strip() for port in header.group(1).split(",")]
for name in options.port:
    if name not in ports:
        raise SystemExit(f"drop_ports: {name} is no port of {options.top}")
    ports.remove(name)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;\n", re.M)
    if len(declaration.findall(body)) != 1:
        raise SystemExit(f"drop_ports: no single output declaration of {name}")
    declared = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", body, re.M)
    if declared:
        body = declaration.sub("", body)
    else:
        body = declaration.sub(lambda match: match.group(1) + "wire" + match.group(2) + name + ";\n", body)

module = text[:header.start()] + f"module {options.top}(" + ", ".join(ports) + ");" + body + text[end:]
open(options.target, "w").write(module)
