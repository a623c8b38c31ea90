# Plain-text and CSV tables


class Table:
    def __init__(self, section, title, columns, units=None):
        self.section = section
        self.title = title
        self.columns = columns
        self.units = units or {}
        self.rows = []
        self.notes = []
        self.hidden = False

    def add(self, row, *values):
        self.rows.append((row, list(values)))

    def text(self):
        cells = [[str(row)] + [format_value(value) for value in values] for row, values in self.rows]
        header = [self.columns[0]] + [f"{column} ({self.units[column]})" if column in self.units else column
                                      for column in self.columns[1:]]
        widths = [max(len(line[index]) for line in cells + [header]) for index in range(len(header))]
        # Put text to the left and figures to the right.
        left = [index == 0 or all(isinstance(values[index - 1], str) for _, values in self.rows if values[index - 1])
                for index in range(len(header))]

        def line_of(items):
            return "  ".join(item.ljust(widths[index]) if left[index] else item.rjust(widths[index])
                             for index, item in enumerate(items)).rstrip()

        lines = [self.title, "-" * len(self.title), ""]
        lines.append(line_of(header))
        lines.append("  ".join("=" * width for width in widths))
        lines.extend(line_of(line) for line in cells)
        if self.notes:
            lines.append("")
            lines.extend(wrap(note) for note in self.notes)
        return "\n".join(lines) + "\n"

    def records(self, level):
        for row, values in self.rows:
            for column, value in zip(self.columns[1:], values):
                if value is None or value == "":
                    continue
                yield [level, self.section, row, column, value if isinstance(value, str) else f"{value:.6g}",
                       self.units.get(column, "")]


def format_value(value):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    if abs(value) < 5e-5:
        value = 0.0
    if abs(value) >= 100:
        return f"{value:,.1f}"
    if abs(value) >= 1:
        return f"{value:.3f}"
    return f"{value:.4f}"


def wrap(text, width=100):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0
