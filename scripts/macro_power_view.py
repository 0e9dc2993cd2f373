#!/usr/bin/env python3
# Power views of the kit's fake SRAMs, without their placeholder internal energy
import argparse
import os
import re
import sys

MACROS = ["fakeregfile_128x64", "fakeram_256x64"]
KIT_LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM/{name}.lib"
DROPPED = "internal_power"


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.children = []

    def label(self):
        return f"{self.kind}({', '.join(self.args)})"


# Liberty reader
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = tokens(text)
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"unbalanced '}}' at token {position}")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            if position + 2 >= len(stream):
                raise ValueError(f"attribute {name} has no value")
            stack[-1].attributes.append((name, unquote(stream[position + 2])))
            position += 3
            continue
        if following != "(":
            raise ValueError(f"unexpected token {name!r} at token {position}")
        position += 2
        args = []
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(unquote(stream[position]))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            group = Group(name, args)
            stack[-1].children.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.append((name, tuple(args)))
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} group(s) not closed")
    return root


# Generation

def drop_groups(text, kind):
    """Cut every group of this kind out of the text and keep all other bytes."""
    opening = re.compile(r"[ \t]*\b" + kind + r"\s*\([^)]*\)\s*\{")
    pieces = []
    start = 0
    while True:
        match = opening.search(text, start)
        if not match:
            break
        depth = 0
        index = match.end() - 1
        while True:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = index + 1
        if text[end:end + 1] == "\n":
            end += 1
        pieces.append(text[start:match.start()])
        start = end
    pieces.append(text[start:])
    return "".join(pieces)


def power_view(text, name):
    header = (f"/* Written by scripts/macro_power_view.py from the kit's {name}.lib without its "
              f"internal energy tables; timing and pins are the kit's. */\n")
    return header + drop_groups(text, DROPPED)


# Comparison

def without(group, kind):
    copy = Group(group.kind, group.args)
    copy.attributes = list(group.attributes)
    copy.children = [without(child, kind) for child in group.children if child.kind != kind]
    return copy


def count(group, kind):
    return (group.kind == kind) + sum(count(child, kind) for child in group.children)


def describe(group, path="", occurrence=1):
    here = f"{path}/{group.label()}" + (f"[{occurrence}]" if occurrence > 1 else "")
    items = {}
    for index, (name, value) in enumerate(group.attributes):
        items[f"{here}:{name}#{index}"] = value
    seen = {}
    for child in group.children:
        seen[child.label()] = seen.get(child.label(), 0) + 1
        items.update(describe(child, here, seen[child.label()]))
    return items


def summary(library):
    timing = 0
    pins = 0
    for cell in library.children:
        for item in cell.children:
            if item.kind != "cell":
                continue
            timing += count(item, "timing")
            pins += count(item, "pin") + count(item, "bus")
    return timing, pins


def compare(kit_text, view_text):
    kit = parse(kit_text)
    view = parse(view_text)
    problems = []

    left = count(view, DROPPED)
    if left:
        problems.append(f"{left} {DROPPED} group(s) left in the view")

    expected = describe(without(kit, DROPPED))
    found = describe(without(view, DROPPED))
    for key in sorted(set(expected) | set(found)):
        if expected.get(key) != found.get(key):
            problems.append(f"{key}: kit {expected.get(key)!r}, view {found.get(key)!r}")

    timing, pins = summary(kit)
    if timing == 0 or pins == 0:
        problems.append(f"kit file has {timing} timing group(s) and {pins} pin(s) or bus(es)")
    return problems, timing, pins, count(kit, DROPPED)


def check(kit_path, view_path, shown=None):
    shown = shown or view_path
    with open(kit_path) as handle:
        kit_text = handle.read()
    with open(view_path) as handle:
        view_text = handle.read()
    try:
        problems, timing, pins, dropped = compare(kit_text, view_text)
    except (ValueError, IndexError) as error:
        print(f"FAIL {shown}: cannot parse ({error})")
        return False
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {shown}: {problem}")
        if len(problems) > 20:
            print(f"FAIL {shown}: {len(problems) - 20} more difference(s)")
        return False
    print(f"PASS {shown}: {timing} timing groups and {pins} pins or buses as in {kit_path}, "
          f"{dropped} {DROPPED} groups removed")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/macros", help="folder for the generated views")
    parser.add_argument("--check", nargs=2, metavar=("KIT", "VIEW"),
                        help="only compare an existing view with its kit file")
    options = parser.parse_args()

    if options.check:
        return 0 if check(*options.check) else 1

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(options.out, exist_ok=True)
    passed = True
    for name in MACROS:
        kit_path = KIT_LIBERTY.format(name=name).replace("$FLOW_HOME", flow_home)
        view_path = os.path.join(options.out, f"{name}.lib")
        with open(kit_path) as handle:
            text = handle.read()
        draft = view_path + ".draft"
        with open(draft, "w") as handle:
            handle.write(power_view(text, name))

        # A view that fails is removed, so that no later run times or powers the design with it.
        if check(kit_path, draft, view_path):
            os.replace(draft, view_path)
        else:
            os.remove(draft)
            if os.path.exists(view_path):
                os.remove(view_path)
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
