"""Case lines are `@TIME VERB ARGS`, run in time order (file order within a microsecond, # starts a comment): arm HANDLE rt|ka TIMEOUT|=DEADLINE[+STEP], cancel HANDLE,
command HEX, write REG VALUE [strobe=S], read REG [mask=M], hold CYCLES, host LATENCY [reorder] [read-error] [write-error] [slow-writes], reset core|lite CYCLES, end (HANDLE: N, A..B or A..B/STEP, and +STEP adds to each next arm's timeout)."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from timer_model import (  # noqa: E402
    ADDRESSES, ARM, CANCEL, MASK32, Command, End, Hold, Host, ModelError, Read, Reset, Slice, Write, command,
    expected,
)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TYPES = {"rt": 0, "ka": 1}
ANY_TIME = 0xFFFFFFF


class CaseError(Exception):
    pass


def number(text):
    return int(text.replace("_", ""), 0)


def handles(text):
    if ".." not in text:
        return [number(text)]
    span, _, step = text.partition("/")
    first, last = span.split("..")
    return list(range(number(first), number(last) + 1, number(step) if step else 1))


def register(text):
    return ADDRESSES[text] if text in ADDRESSES else number(text)


def options(words):
    found = {}
    for word in words:
        key, _, value = word.partition("=")
        found[key] = value
    return found


def parse_line(time, verb, words):
    if verb == "arm":
        handle, kind, timeout = words
        kind = TYPES[kind] if kind in TYPES else number(kind)
        timeout, _, step = timeout.partition("+")
        if timeout.startswith("="):
            timeout = number(timeout[1:]) - time
            if timeout < 0:
                raise CaseError("deadline before the arm")
        else:
            timeout = number(timeout)
        step = number(step) if step else 0
        return [Command(time, command(ARM, kind, handle, timeout + step * position))
                for position, handle in enumerate(handles(handle))]
    if verb == "cancel":
        kind = TYPES.get(words[1], 0) if len(words) > 1 else 0
        return [Command(time, command(CANCEL, kind, handle)) for handle in handles(words[0])]
    if verb == "command":
        return [Command(time, number(words[0]))]
    if verb == "write":
        extra = options(words[2:])
        return [Write(time, register(words[0]), number(words[1]), number(extra.get("strobe", "0xF")))]
    if verb == "read":
        extra = options(words[1:])
        return [Read(time, register(words[0]), number(extra.get("mask", str(MASK32))))]
    if verb == "hold":
        return [Hold(time, number(words[0]))]
    if verb == "host":
        extra = options(words[1:])
        return [Host(time, number(words[0]), "reorder" in extra, "read-error" in extra, "write-error" in extra,
                     "slow-writes" in extra)]
    if verb == "reset":
        return [Reset(time, words[0] == "lite", number(words[1]))]
    if verb == "end":
        return [End(time)]
    raise CaseError(f"unknown verb {verb}")


def parse(path):
    items = []
    for number_, text in enumerate(path.read_text().splitlines(), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        try:
            if not words[0].startswith("@"):
                raise CaseError("a line starts with @TIME")
            items += parse_line(number(words[0][1:]), words[1], words[2:])
        except (CaseError, KeyError, ValueError) as error:
            raise CaseError(f"{path.name}:{number_}: {error}") from None
    if not items or not isinstance(items[-1], End) or any(isinstance(item, End) for item in items[:-1]):
        raise CaseError(f"{path.name}: end must be the last item")
    return in_time_order(items)


def in_time_order(items):
    # A core reset takes the counter back to 0, so each stretch between resets is sorted alone.
    ordered = []
    stretch = []
    for item in items:
        stretch.append(item)
        if isinstance(item, Reset) and not item.lite:
            ordered += sorted(stretch, key=lambda entry: entry.time)
            stretch = []
    return ordered + sorted(stretch, key=lambda entry: entry.time)


def line(kind, time, middle=0, low=0):
    return f"{kind:x}{time & 0xFFFFFFF:07x}{middle & MASK32:08x}{low:016x}"


def stimulus_line(item, result):
    if isinstance(item, Command):
        return line(1, item.time, 0, item.word)
    if isinstance(item, Write):
        return line(2, item.time, item.address | result << 12, item.data | item.strobe << 32)
    if isinstance(item, Read):
        value, response, known = result
        return line(3, item.time, item.address | response << 12, value | known << 32)
    if isinstance(item, Hold):
        return line(4, item.time, item.cycles)
    if isinstance(item, Host):
        flags = item.reorder << 16 | item.read_error << 17 | item.write_error << 18 | item.slow_writes << 19
        return line(6, item.time, item.latency | flags)
    if isinstance(item, Reset):
        return line(7, item.time, int(item.lite) | item.cycles << 16)
    raise TypeError(item)


def hex_lines(name, items, outcome):
    lines = [f"// generated by model/cases.py from {name}.case"]
    timed = [(cycle, time, record) for cycle, time, record in outcome.records if time is not None]
    for item, result, start in zip(items[:-1], outcome.results, outcome.starts):
        while timed and timed[0][0] < start:
            _, time, record = timed.pop(0)
            lines.append(line(5, time, 0, record.word))
        lines.append(stimulus_line(item, result))
    lines += [line(5, time, 0, record.word) for _, time, record in timed]
    lines += [line(5, ANY_TIME, 0, record.word) for _, time, record in outcome.records if time is None]
    lines.append(line(0, items[-1].time))
    return lines


def render(path):
    items = parse(path)
    outcome = expected(items)
    return items, outcome, "\n".join(hex_lines(path.stem, items, outcome)) + "\n"


def check(paths):
    stale = []
    for path in paths:
        try:
            _, _, text = render(path)
        except (CaseError, ModelError) as error:
            print(f"{path.stem}: {error}")
            stale.append(path)
            continue
        target = path.with_suffix(".hex")
        if not target.exists():
            print(f"{target}: missing")
            stale.append(path)
        elif target.read_text() != text:
            print(f"{target}: differs from what {path.name} gives, run model/cases.py")
            stale.append(path)
    print(f"{len(paths) - len(stale)} of {len(paths)} hex files match their cases")
    return 1 if stale else 0


def show_host(items):
    model = Slice()
    model.run(items)
    for cycle, address, batch, error in model.host_writes:
        state = " (error response)" if error else ""
        print(f"  write at cycle {cycle}: {address:#x}{state}")
        print("    " + " ".join(f"{record.word:016x}" for record in batch))
    for cycle, address, _, error in model.host_reads:
        state = " (error response)" if error else ""
        print(f"  read at cycle {cycle}: {address:#x}{state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="case names (default: every case)")
    parser.add_argument("--host", action="store_true", help="print host memory traffic of the nominal timing")
    parser.add_argument("--check", action="store_true",
                        help="write nothing, and fail if a committed hex file differs from its case")
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of the case files")
    arguments = parser.parse_args()
    folder = arguments.cases
    paths = [folder / f"{name}.case" for name in arguments.names] or sorted(folder.glob("*.case"))
    if arguments.check:
        return check(paths)
    failed = False
    for path in paths:
        try:
            items, outcome, text = render(path)
        except (CaseError, ModelError) as error:
            print(f"{path.stem}: {error}")
            failed = True
            continue
        path.with_suffix(".hex").write_text(text)
        timed = sum(time is not None for _, time, _ in outcome.records)
        print(f"{path.stem}: {len(outcome.records)} records ({timed} timed), end at {items[-1].time} us "
              f"after about {outcome.starts[-1]} cycles")
        for record, times in outcome.loose:
            print(f"  {record} leaves in {times[0]}..{times[-1]}, written as any time")
        if arguments.host:
            show_host(items)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
