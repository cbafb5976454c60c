"""Reading and writing of the DEF sections that the ECO's routing steps change."""
import re
import sys

NET = re.compile(r"^ *- (\S+) (.*?);\n", re.S | re.M)
PIN = re.compile(r"\( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^ *- (\S+) (\S+) (.*?)\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def fail(text):
    sys.exit(f"eco: {text}")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"{path} has no {name} section")
    return start, end


def nets(text, path):
    """Each net's name, its whole entry, its pins and its wiring statements."""
    start, end = section(text, "NETS", path)
    body = text[start:end]
    first = body.find("\n", 1) + 1
    found = {}
    for match in NET.finditer(body, first):
        name, rest = match.group(1), match.group(2)
        head, _, routing = rest.partition("+ ROUTED")
        pins = [(inst, pin) for inst, pin in PIN.findall(head.split("+", 1)[0])]
        statements = [" ".join(part.split()) for part in routing.split(" NEW ")] if routing else []
        statements = [statement for statement in statements if statement]
        found[name] = {
            "entry": match.group(0),
            "span": (start + match.start(), start + match.end()),
            "pins": pins,
            "head": head,
            "statements": statements,
        }
    return found


def components(text, path):
    start, end = section(text, "COMPONENTS", path)
    found = {}
    for match in COMPONENT.finditer(text, start, end):
        found[match.group(1)] = {
            "master": match.group(2),
            "x": int(match.group(5)),
            "y": int(match.group(6)),
            "orient": match.group(7),
            "span": match.span(2),
        }
    return found


def via_points(statements, via):
    """The points of every via of one kind among a net's wiring statements."""
    points = []
    for statement in statements:
        match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match and match.group(4) == via:
            points.append((int(match.group(2)), int(match.group(3)), statement))
    return points


def entry(name, pins, head_rest, statements):
    """A NETS entry in the layout of the DEF writer."""
    pin_text = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
    text = f"    - {name} {pin_text} {head_rest.strip()}"
    if statements:
        text += "\n      + ROUTED " + "\n      NEW ".join(statements)
    return text + " ;\n"
