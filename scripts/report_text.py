# ----------------------------------------------------------------------------
# report_text.py  Tables and report files of the check scripts
# ----------------------------------------------------------------------------


def rst_table(rows, right):
    """A simple reStructuredText table, the columns in right aligned right"""
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.rjust(width) if i in right else cell.ljust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule])


def write_report(path, lines, failures):
    """Writes the report to path and to the screen, and gives the exit status"""
    text = "\n".join(lines) + "\n"
    open(path, "w").write(text)
    print(text, end="")
    return 1 if failures else 0
