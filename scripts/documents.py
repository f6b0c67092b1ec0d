"""Tables of the project's reStructuredText documents"""

import re


class DocumentError(Exception):
    pass


def list_tables(path):
    """Every list-table of a document, as (title, rows), the header row first"""
    lines = open(path).read().split("\n")
    tables = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[index])
        if not match:
            index += 1
            continue
        indent = len(match.group(1))
        title = match.group(2).strip()
        index += 1
        rows = []
        cell = None
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            stripped = line.strip()
            if stripped.startswith("* - "):
                rows.append([stripped[4:]])
                cell = rows[-1]
            elif stripped.startswith("- ") and rows:
                rows[-1].append(stripped[2:])
            elif stripped == "-" and rows:
                rows[-1].append("")
            elif stripped.startswith(":"):
                pass
            elif stripped and cell is not None:
                rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
            index += 1
        tables.append((title, rows))
    return tables


def find_table(path, header):
    """The first list-table whose header row starts with the given cells"""
    for _, rows in list_tables(path):
        if rows and [cell.strip() for cell in rows[0][:len(header)]] == list(header):
            width = len(rows[0])
            for row in rows[1:]:
                if len(row) != width:
                    raise DocumentError(f"{path}: row '{row[0]}' has {len(row)} cells, the header {width}")
            return rows
    raise DocumentError(f"{path}: no table with the header {', '.join(header)}")


def literals(text):
    """Names written as literals, with the abbreviation in parentheses that follows each"""
    return [(name, abbreviation or "") for name, abbreviation in
            re.findall(r"``([^`]+)``(?:\s*\(([^)]*)\))?", text)]
