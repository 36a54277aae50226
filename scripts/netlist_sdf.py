#!/usr/bin/env python3
# ============================================================================
# netlist_sdf.py -- netlist and SDF copies that Icarus can annotate
# ============================================================================

import bisect
import json
import re
import sys

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "function",
            "endfunction", "initial", "always", "genvar", "generate", "endgenerate", "integer", "real", "logic"}
PROBES = {
    "TOGGLE":    r"(^|[/.])u_config_sync[/.]request_toggle(\$|_reg|\Z)",
    "SENT":      r"(^|[/.])u_config_sync[/.]reload_sent(\$|_reg|\Z)",
    "COMMAND0":  r"(^|[/.])u_config_sync[/.]held_command\[0\](\$|_reg|\Z)",
    "COMMAND1":  r"(^|[/.])u_config_sync[/.]held_command\[1\](\$|_reg|\Z)",
    "COMMITTED": r"(^|[/.])u_apb_regs[/.]committed_occlusion_off(\$|_reg|\Z)",
}


def fail(message):
    print(f"netlist_sdf: {message}")
    sys.exit(1)


# Icarus splits SDF paths at every dot, escaped or not, so an instance whose
# name is not a plain identifier gets one, in the netlist and the SDF alike.
def plain(name):
    if SIMPLE.match(name):
        return name
    name = re.sub(r"[^A-Za-z0-9_]", "_", name)
    return name if re.match(r"[A-Za-z_]", name) else "_" + name


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r'\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|"[^"]*"|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|.', re.S)
CONSTANT = re.compile(r"[0-9]*'[bh][01]+\Z")


def bare(token):
    return token[1:] if token.startswith("\\") else token


def connections(statement):
    words = [item[0] for item in statement]
    pins = {}
    index = 3
    while index < len(words) - 2:
        if words[index] == "." and words[index + 2] == "(":
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            expression = statement[index + 3:end - 1]
            span = (expression[0][1], expression[-1][2]) if expression else None
            pins[words[index + 1]] = ("".join(bare(item[0]) for item in expression), span)
            index = end
        else:
            index += 1
    return pins


def read_netlist(path):
    text = open(path).read()
    modules = {}
    module = None
    header = False
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("//", "/*", "(*")):
            continue
        if token == "endmodule":
            if module is not None:
                module["end"] = match.start()
            module = None
            continue
        if token == "module" and module is None:
            header = True
            continue
        if header and module is None:
            module = {"instances": [], "names": set(), "constants": set(), "ranges": {}, "body": None, "end": None}
            modules[bare(token)] = module
            statement = []
            continue
        if module is None:
            continue
        statement.append((token, match.start(), match.end()))
        if token != ";":
            continue
        words = [item[0] for item in statement]
        if header:
            header = False
            module["body"] = match.end()
        elif words[0] == "assign" and len(words) == 5 and CONSTANT.match(words[3]):
            module["constants"].add(bare(words[1]))
        elif words[0] in ("wire", "input", "output", "inout", "tri"):
            rest = words[1:-1]
            if rest[:1] == ["signed"]:
                rest = rest[1:]
            bounds = ""
            if rest[:1] == ["["]:
                close = rest.index("]")
                bounds = "[" + "".join(rest[1:close]) + "]"
                rest = rest[close + 1:]
            for word in rest:
                if word != ",":
                    module["ranges"][bare(word)] = bounds
        elif (len(words) > 3 and words[0] not in KEYWORDS and words[2] == "(" and
              (words[1].startswith("\\") or SIMPLE.match(words[1]))):
            module["instances"].append({"type": bare(words[0]), "name": bare(words[1]),
                                        "pins": connections(statement), "span": (statement[1][1], statement[1][2]),
                                        "statement": (statement[0][1], statement[-1][2])})
        for word in words:
            if word.startswith("\\") or SIMPLE.match(word):
                module["names"].add(bare(word))
        statement = []
    return text, modules


def plain_names(modules):
    renames = []
    for module_name, module in modules.items():
        seen = {}
        for instance in module["instances"]:
            new = plain(instance["name"])
            if new in seen:
                fail(f"instances {seen[new]} and {instance['name']} of {module_name} both become {new}")
            seen[new] = instance["name"]
            if new != instance["name"]:
                if new in module["names"]:
                    fail(f"instance {instance['name']} of {module_name} becomes {new}, a name the module has")
                renames.append((instance["span"][0], instance["span"][1], new + " "))
            instance["plain"] = new
    return renames


# Icarus finds each SDF cell by a linear search of its parent's instances, so
# a module with many leaf cells, as a flat netlist is, takes minutes to
# annotate. Such a module's leaf cells go into wrapper modules of GROUP_SIZE,
# whose ports are the nets the cells use, as inout so that they stay one net.
GROUP_LIMIT = 1500
GROUP_SIZE = 1000


def make_groups(modules):
    count = 0
    for module_name, module in list(modules.items()):
        cells = [instance for instance in module["instances"] if instance["type"] not in modules]
        if len(cells) <= GROUP_LIMIT:
            continue
        for first in range(0, len(cells), GROUP_SIZE):
            name = f"omr_group_{count}"
            count += 1
            if name in module["names"] or name in modules:
                fail(f"module {module_name} already has a name {name}")
            for instance in cells[first:first + GROUP_SIZE]:
                instance["group"] = name
    return count


def nets_of(expression):
    expression = re.sub(r"[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+", " ", expression)
    return [bare(word) for word in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", expression)]


# Leaf cells with their pins held by a tie cell or a literal, through the hierarchy
def leaves(modules, top):
    found = {}
    uses = {}

    def walk(module_name, plain_path, sim_path, full_path, constant_ports):
        module = modules[module_name]
        uses[module_name] = uses.get(module_name, 0) + 1
        constants = set(constant_ports) | module["constants"]
        for instance in module["instances"]:
            if instance["type"].startswith(("TIEHI", "TIELO")):
                constants.update(net for net, _ in instance["pins"].values())
        for instance in module["instances"]:
            plain_here = plain_path + [instance["plain"]]
            sim_here = sim_path + ([instance["group"]] if "group" in instance else []) + [instance["plain"]]
            full_here = full_path + [instance["name"]]
            tied = {pin for pin, (net, _) in instance["pins"].items() if net in constants or CONSTANT.match(net)}
            if instance["type"] in modules:
                walk(instance["type"], plain_here, sim_here, full_here, tied)
            else:
                found["/".join(plain_here)] = {"type": instance["type"], "full": "/".join(full_here), "tied": tied,
                                               "sim": "/".join(sim_here), "module": module_name,
                                               "instance": instance}

    walk(top, [], [], [], set())
    return found, uses


def apply(text, edits):
    pieces = []
    last = 0
    for start, end, new in sorted(edits):
        if start < last:
            fail("two netlist edits overlap")
        pieces.append(text[last:start])
        pieces.append(new)
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


# ============================================================================
# SDF
# ============================================================================

SDF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+')
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_sdf(path):
    stack = [[]]
    for token in SDF_TOKEN.findall(open(path).read()):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path} is not a balanced SDF file")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["DELAYFILE"]:
        fail(f"{path} is not a balanced SDF file")
    return stack[0][0]


def split_path(text, divider):
    return [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)" + re.escape(divider), text)]


def flatten(item):
    if isinstance(item, str):
        return [item]
    return [word for part in item for word in flatten(part)]


def zero(item):
    numbers = re.findall(r"-?[0-9.]+", " ".join(flatten(item)))
    return all(float(number) == 0.0 for number in numbers)


def write(item):
    if isinstance(item, str):
        return item
    return "(" + " ".join(write(part) for part in item) + ")"


def merge(values):
    merged = []
    for fields in zip(*values):
        triples = [field[0].split(":") if field else [] for field in fields]
        if not any(triples):
            merged.append([])
            continue
        if any(len(triple) not in (1, 3) for triple in triples if triple):
            fail(f"SDF delay {fields} is neither a value nor a triple")
        triples = [triple * 3 if len(triple) == 1 else triple for triple in triples if triple]
        parts = []
        for index, pick in enumerate((min, max, max)):
            numbers = [float(triple[index]) for triple in triples if triple[index] != ""]
            parts.append(repr(pick(numbers)) if numbers else "")
        merged.append([":".join(parts)])
    return merged


# Icarus keeps no state-dependent delay and skips COND entries. An arc that
# has only COND entries, as in the XOR cells, takes the worst of its states,
# and one with an unconditional entry keeps that.
def collapse(items):
    plain_arcs = {(write(item[1]), item[2]) for item in items if item[0] == "IOPATH"}
    states = {}
    for item in items:
        if item[0] in ("COND", "CONDELSE"):
            path = item[-1]
            if path[0] != "IOPATH":
                fail(f"SDF COND holds {path[0]}")
            key = (write(path[1]), path[2])
            if key not in plain_arcs:
                states.setdefault(key, (path[1], []))[1].append(path[3:])
    merged = []
    for (_, output), (spec, values) in states.items():
        if len({len(value) for value in values}) != 1:
            fail(f"SDF COND entries of {write(spec)} -> {output} hold different counts of delays")
        merged.append(["IOPATH", spec, output] + merge(values))
    return merged


# Icarus reads no SDF TIMESCALE and takes every value in the units of the
# cell's module, 1 ns here, so the values are written in ns.
def in_ns(values, factor):
    converted = []
    for value in values:
        if isinstance(value, str) or not value:
            converted.append(value)
            continue
        parts = value[0].split(":")
        converted.append([":".join(f"{float(part) * factor:.6f}" if part else "" for part in parts)])
    return converted


def largest(value):
    numbers = [float(part) for part in value[0].split(":") if part] if value else []
    return max(numbers) if numbers else 0.0


# ============================================================================
# Main
# ============================================================================

def main():
    netlist_in, netlist_out, sdf_in, sdf_out, models, top, summary_out = sys.argv[1:]

    text, modules = read_netlist(netlist_in)
    if top not in modules:
        fail(f"{netlist_in} has no module {top}")
    edits = plain_names(modules)
    renamed = len(edits)
    groups = make_groups(modules)
    by_path, uses = leaves(modules, top)

    # Cells whose models have a timing path
    timed = set()
    for match in re.finditer(r"^module\s+(\S+?)\s*[(;](.*?)^endmodule", open(models).read(), re.S | re.M):
        if re.search(r"specify.*(=>|\*>).*endspecify", match.group(2), re.S):
            timed.add(match.group(1))
    kit = {cell["type"] for cell in by_path.values() if "_ASAP7_75t_" in cell["type"]}

    # SDF cells
    sdf = read_sdf(sdf_in)
    divider = "."
    factor = 1.0
    header = []
    kept = []
    dropped = {}
    annotated = set()
    wires = {}
    counts = {"iopath": 0, "merged": 0, "tied": 0, "wires": 0, "zero_wires": 0, "macro_wires": 0, "port_wires": 0,
              "cond": 0, "timingcheck": 0}
    for entry in sdf[1:]:
        if entry[0] == "DIVIDER":
            divider = entry[1]
        if entry[0] == "TIMESCALE":
            scale = re.fullmatch(r"([0-9.]+)\s*([munpf]?s)", " ".join(entry[1:]))
            if not scale:
                fail(f"SDF TIMESCALE {' '.join(entry[1:])} is not understood")
            factor = float(scale.group(1)) * UNITS[scale.group(2)]
            continue
        if entry[0] != "CELL":
            header.append(entry)
            continue
        celltype = next(part[1] for part in entry[1:] if part[0] == "CELLTYPE").strip('"')
        instance = next(part for part in entry[1:] if part[0] == "INSTANCE")
        path = "/".join(plain(part) for part in split_path(instance[1], divider)) if len(instance) > 1 else ""
        if path and path not in by_path:
            fail(f"SDF cell {instance[1]} ({celltype}) is not in the netlist")
        if path and celltype not in kit:
            dropped[celltype] = dropped.get(celltype, 0) + 1
            continue
        if path and by_path[path]["type"] != celltype:
            fail(f"SDF cell {instance[1]} is a {celltype}, the netlist has a {by_path[path]['type']}")
        delays = []
        for part in entry[1:]:
            if part[0] == "TIMINGCHECK":
                counts["timingcheck"] += 1
            if part[0] != "DELAY":
                continue
            for kind in part[1:]:
                body = [item[:3] + in_ns(item[3:], factor) for item in collapse(kind[1:])]
                counts["merged"] += len(body)
                for item in kind[1:]:
                    if item[0] in ("COND", "CONDELSE"):
                        counts["cond"] += 1
                    elif item[0] == "IOPATH":
                        counts["iopath"] += 1
                        body.append(item[:3] + in_ns(item[3:], factor))
                    elif item[0] == "INTERCONNECT":
                        if zero(item[3:]):
                            counts["zero_wires"] += 1
                            continue
                        load = split_path(item[2], divider)
                        load_path = "/".join(plain(name) for name in (split_path(instance[1], divider)
                                                                      if path else []) + load[:-1])
                        if not load[:-1]:
                            counts["port_wires"] += 1
                        elif load_path not in by_path:
                            fail(f"SDF INTERCONNECT load {item[2]} is not in the netlist")
                        elif by_path[load_path]["type"] not in kit:
                            counts["macro_wires"] += 1
                        else:
                            values = in_ns(item[3:], factor)
                            rise = largest(values[0])
                            fall = largest(values[1]) if len(values) > 1 else rise
                            key = (load_path, load[-1])
                            old = wires.get(key, (0.0, 0.0))
                            wires[key] = (max(old[0], rise), max(old[1], fall))
                            counts["wires"] += 1
                    else:
                        fail(f"SDF cell {instance[1]} holds {item[0]}, which Icarus does not annotate")
                if path and any(item[0] == "IOPATH" for item in body):
                    annotated.add(path)

                # Icarus removes the paths of a tied input, and an IOPATH for one would not match
                if path:
                    kept_body = [item for item in body if item[0] != "IOPATH" or
                                 flatten(item[1])[-1] not in by_path[path]["tied"]]
                    counts["tied"] += len(body) - len(kept_body)
                    body = kept_body
                if body:
                    delays.append([kind[0]] + body)
        if delays:
            kept.append(["CELL", ["CELLTYPE", f'"{celltype}"'], ["INSTANCE"] + ([by_path[path]["sim"]] if path else []),
                         ["DELAY"] + delays])

    with open(sdf_out, "w") as out:
        out.write("(DELAYFILE\n")
        for entry in header:
            if entry[0] == "DIVIDER":
                entry = ["DIVIDER", "/"]
            out.write(" " + write(entry) + "\n")
        out.write(" (TIMESCALE 1ns)\n")
        for entry in kept:
            out.write(" " + write(entry) + "\n")
        out.write(")\n")

    # Every timed kit cell needs its delays
    missing = sorted(path for path, cell in by_path.items()
                     if cell["type"] in kit and cell["type"] in timed and path not in annotated)
    for path in missing[:10]:
        print(f"netlist_sdf: {path} ({by_path[path]['type']}) has no IOPATH in the SDF")
    if missing:
        fail(f"{len(missing)} timed cells are left unannotated")

    # Icarus inserts INTERCONNECT delays for only part of the nets, and slowly,
    # so each wire delay becomes a buffer with that delay at the load pin.
    added = {}
    for (path, pin), (rise, fall) in sorted(wires.items()):
        cell = by_path[path]
        if uses[cell["module"]] > 1:
            fail(f"module {cell['module']} is used {uses[cell['module']]} times, so its wire delays differ by instance")
        expression, span = cell["instance"]["pins"].get(pin, ("", None))
        if span is None:
            fail(f"SDF INTERCONNECT load {path}/{pin} has no connection in the netlist")
        owner = cell["instance"].get("group", cell["module"])
        lines = added.setdefault(owner, [])
        name = f"omr_wire_{len(lines)}"
        if name in modules[cell["module"]]["names"]:
            fail(f"module {cell['module']} already has a name {name}")
        lines.append((f"  wire {name};\n",
                      f"  buf #({rise:.6f}, {fall:.6f}) {name}_delay ({name}, {text[span[0]:span[1]]} );\n"))
        edits.append((span[0], span[1], name))

    # Wrapper modules, and the parents' instances of them
    edits.sort()
    starts = [edit[0] for edit in edits]
    taken = set()
    moved = []
    wrappers = []
    for module_name, module in modules.items():
        members = {}
        for instance in module["instances"]:
            if "group" in instance:
                members.setdefault(instance["group"], []).append(instance)
        for group, instances in members.items():
            nets = {}
            for instance in instances:
                for _, span in instance["pins"].values():
                    if span:
                        for net in nets_of(text[span[0]:span[1]]):
                            nets.setdefault(net, module["ranges"].get(net, ""))
            statements = []
            for instance in instances:
                start, end = instance["statement"]
                inside = []
                for index in range(bisect.bisect_left(starts, start), bisect.bisect_right(starts, end)):
                    if edits[index][1] <= end:
                        inside.append((edits[index][0] - start, edits[index][1] - start, edits[index][2]))
                        taken.add(index)
                statements.append("  " + apply(text[start:end], inside))
                moved.append((start, end))
            lines = added.get(group, [])
            wrappers.append(f"module {group} (" + ", ".join(f"\\{net} " for net in nets) + ");\n" +
                            "".join(f"  inout wire {bounds} \\{net} ;\n" for net, bounds in nets.items()) +
                            "".join(line[0] for line in lines) + "\n".join(statements) + "\n" +
                            "".join(line[1] for line in lines) + "endmodule\n")
            added[module_name] = added.get(module_name, []) + [
                ("", f"  {group} {group} (" + ", ".join(f".\\{net} (\\{net} )" for net in nets) + ");\n")]
            added.pop(group, None)
    edits = [edit for index, edit in enumerate(edits) if index not in taken]
    edits += [(start, end, "") for start, end in moved]
    for module_name, lines in added.items():
        body = modules[module_name]["body"]
        end = modules[module_name]["end"]
        edits.append((body, body, "\n" + "".join(line[0] for line in lines)))
        edits.append((end, end, "".join(line[1] for line in lines)))
    open(netlist_out, "w").write(apply(text, edits) + "\n" + "\n".join(wrappers))

    # Probe registers
    probes = {}
    for key, pattern in PROBES.items():
        matches = [(path, cell) for path, cell in by_path.items()
                   if re.search(pattern, cell["full"]) and re.match(r"(DFF|SDF)", cell["type"])]
        if len(matches) != 1:
            fail(f"{len(matches)} registers of the netlist match {pattern}, not one")
        path, cell = matches[0]
        pin = "QN" if "QN" in cell["instance"]["pins"] else "Q"
        probes[key] = "omr_tb.dut." + cell["sim"].replace("/", ".") + "." + pin

    summary = {"renamed": renamed, "groups": groups, "cells": len(by_path), "annotated": len(annotated), "dropped": dropped,
               "counts": counts, "probes": probes}
    json.dump(summary, open(summary_out, "w"), indent=1)
    print(f"netlist_sdf: {len(by_path)} leaf cells, {renamed} instances renamed, {groups} wrapper modules, "
          f"{len(annotated)} cells annotated with {counts['iopath']} IOPATH entries")
    print(f"netlist_sdf: {counts['merged']} arcs with COND entries alone take the worst of their states")
    print(f"netlist_sdf: {counts['wires']} wire delays placed as buffers at cell inputs, "
          f"{counts['macro_wires']} into macro pins and {counts['port_wires']} to output ports left out")
    print(f"netlist_sdf: left out {counts['tied']} IOPATH entries from tied inputs, {counts['cond']} COND entries, "
          f"{counts['timingcheck']} TIMINGCHECK blocks, {counts['zero_wires']} zero INTERCONNECT entries and the "
          "cells of " + (", ".join(f"{count} {celltype}" for celltype, count in sorted(dropped.items()))
                         or "no macro"))


if __name__ == "__main__":
    main()
