import re
import sys


def drop_ports(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"no such ports: {' '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


if __name__ == "__main__":
    sys.stdout.write(drop_ports(sys.stdin.read(), sys.argv[1:]))
