#!/usr/bin/env python3
"""BIST macro map against the interface document"""
import csv
import re
import sys


def list_tables(text):
    """(caption, rows) of every list-table, each row a list of cells."""
    tables = []
    for match in re.finditer(r"^\.\. list-table::(.*)\n((?:[ \t]+.*\n|\n)+)", text, re.M):
        rows = []
        for line in match.group(2).splitlines():
            cell = re.match(r"\s*(\* )?- (.*)$", line)
            if not cell:
                continue
            if cell.group(1):
                rows.append([])
            rows[-1].append(cell.group(2).strip())
        tables.append((match.group(1).strip(), rows))
    return tables


def indexes(text):
    first, last = re.fullmatch(r"(\d+) to (\d+)", text).groups()
    return list(range(int(first), int(last) + 1))


# Instance names of the RTL for each unit that the document names
def documented_macros(rows, engines):
    """{macro number: instance} from the rows of the document's map."""
    macros = {}
    for number, unit in rows[1:]:
        unit = unit.replace("*", "")
        if unit.startswith("Ingress lanes"):
            names = [f"u_ingress.g_lane[{lane}].u_buffer.u_macro" for lane in indexes(unit.split("lanes ")[1])]
        elif unit.startswith("Flow-context banks"):
            names = [f"u_framer.g_bank[{bank}].u_context.u_macro" for bank in indexes(unit.split("banks ")[1])]
        elif unit.startswith("Pending ways"):
            names = [f"u_pairing.g_way[{way}].u_pending.u_macro" for way in indexes(unit.split("ways ")[1])]
        elif unit.startswith("Path table"):
            halves = re.findall(r"way (\d) (low|high)", unit)
            names = [f"u_pairing.g_path[{2 * int(way) + (half == 'high')}].u_path.u_macro" for way, half in halves]
        elif unit.startswith("Egress banks"):
            names = [f"u_egress.g_bank[{bank}].u_buffer.u_macro" for bank in indexes(unit.split("banks ")[1])]
        elif unit == "Engine e buffer low and high":
            low, high = (int(base) for base in re.fullmatch(r"(\d+) \+ 2e, (\d+) \+ 2e", number).groups())
            for engine in range(engines):
                macros[low + 2 * engine] = f"g_engine[{engine}].u_engine.u_buffer_lo.u_macro"
                macros[high + 2 * engine] = f"g_engine[{engine}].u_engine.u_buffer_hi.u_macro"
            continue
        else:
            sys.exit(f"FAIL  bist_map  unknown unit in the document's map: {unit}")
        numbers = indexes(number)
        if len(numbers) != len(names):
            sys.exit(f"FAIL  bist_map  row '{number}' names {len(names)} macros")
        macros.update(zip(numbers, names))
    return macros


def documented_groups(text, instances):
    """{instance: group} from the sentence of section Memory BIST that lists the groups."""
    sentence = re.search(r"in three groups one after the other: (.*?)\. ", text.replace("\n", " ")).group(1)
    groups = {}
    for group, members in re.findall(r"group ([ABC]) (?:holds )?(.*?)(?=, group [ABC] |$)", sentence):
        for member in members.split(" and "):
            member = member.strip()
            if member == "the path table":
                chosen = [name for name in instances if ".g_path[" in name]
            elif member.startswith("pending ways"):
                ways = indexes(member.split("ways ")[1])
                chosen = [f"u_pairing.g_way[{way}].u_pending.u_macro" for way in ways]
            elif member == "the flow-context banks":
                chosen = [name for name in instances if name.startswith("u_framer.")]
            elif member == "every two-port macro":
                chosen = [name for name, master in instances.items() if master.startswith("fakeregfile_")]
            else:
                sys.exit(f"FAIL  bist_map  unknown group member in the document: {member}")
            for name in chosen:
                groups.setdefault(name, []).append(group)
    return groups


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_bist_map.py BIST_MAP.csv doc/interface.rst")
    map_path, document_path = sys.argv[1:]
    print(f"bist map: {map_path} against {document_path}")
    with open(map_path) as file:
        rows = list(csv.DictReader(file))
    with open(document_path) as file:
        text = file.read()
    tables = list_tables(text)

    # The document's numbering for the engines that the map holds
    engines = sum(1 for row in rows if row["instance"].startswith("g_engine[")) // 2
    expected = documented_macros(next(table for caption, table in tables if caption == "BIST macro map"), engines)
    masters = {row["instance"]: row["master"] for row in rows}
    groups = documented_groups(text, masters)
    print(f"bist map: {len(rows)} macros in the map, {len(expected)} in the document at {engines} engines")

    # Pass registers: the first macro of each and its address
    registers = []
    for _, table in tables:
        for row in table:
            if len(row) >= 6 and row[1].startswith("``BIST_PASS_"):
                first = int(re.search(r"macros (\d+) to", row[5]).group(1))
                registers.append((first, int(row[0], 16)))
    registers.sort()
    if len(registers) != 2:
        sys.exit(f"FAIL  bist_map  {len(registers)} pass registers in the document, expected 2")

    failures = []
    seen = set()
    for row in rows:
        number = int(row["macro"])
        name = row["instance"]
        seen.add(number)
        if expected.get(number) != name:
            failures.append(f"macro {number}: {name} in the map, {expected.get(number, 'nothing')} in the document")
        if groups.get(name) != [row["group"]]:
            failures.append(f"macro {number} {name}: group {row['group']} in the map, {groups.get(name)} in the document")
        first, address = [entry for entry in registers if entry[0] <= number][-1]
        if int(row["register"], 16) != address or int(row["bit"]) != number - first:
            failures.append(f"macro {number}: {row['register']} bit {row['bit']} in the map, "
                            f"0x{address:04X} bit {number - first} in the document")
    for number in sorted(set(expected) - seen):
        failures.append(f"macro {number} ({expected[number]}) is missing from the map")
    if len(rows) != 28 + 2 * engines:
        failures.append(f"{len(rows)} macros in the map, 28 + 2 x {engines} expected")

    for line in failures:
        print(f"FAIL  {line}")
    if failures:
        print(f"FAIL  bist_map  {len(failures)} differences from the document")
        sys.exit(1)
    print(f"PASS  bist_map  {len(rows)} macros with the document's number, group and pass bit")


if __name__ == "__main__":
    main()
