import re
import sys


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    # a name that is a legal plain identifier may still be written escaped, as names with $ are
    match = None
    for form in dict.fromkeys([reference(name), "\\" + name + " "]):
        match = re.search(r"\s" + re.escape(form) + r"\s*\(", text)
        if match is not None:
            break
    if match is None:
        sys.exit(f"edit: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"edit: {name} has no pin {pin}")
    return match.group(1).strip()


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"edit: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def append(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "".join(f" {line}\n" for line in lines) + text[end:]


def chain_order(path, chain):
    with open(path) as listing:
        return [line.split(" ", 1)[1].strip() for line in listing if line.split(" ", 1)[0] == str(chain)]
