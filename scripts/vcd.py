# ===========================================================================
# vcd.py  Value change dump reader for the check scripts
# ===========================================================================


class VcdError(Exception):
    pass


def read_header(stream):
    """Variables as {path: (code, width)}, the stream left after the header."""
    variables = {}
    scopes = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            variables[".".join(scopes + [name])] = (code, int(words[2]))
        elif words[0] == "$enddefinitions":
            return variables
    raise VcdError("no $enddefinitions in the dump")


def blocks(stream, codes):
    """(time, {code: value}) for each time step, values as strings of bits."""
    time = None
    changes = {}
    for line in stream:
        if not line or line[0] in "$ \n":
            continue
        head = line[0]
        if head == "#":
            if time is not None:
                yield time, changes
            time = int(line[1:])
            changes = {}
        elif head in "01xzXZ":
            code = line[1:].strip()
            if code in codes:
                changes[code] = head
        elif head in "bB":
            value, code = line[1:].split()
            if code in codes:
                changes[code] = value
    if time is not None:
        yield time, changes


def as_int(value):
    """Integer of a bit string; X and Z bits read as 0."""
    return int(value.translate(str.maketrans("xzXZ", "0000")), 2) if value else 0


def write_window(source, target, start, end):
    """Copy the dump between two times, opening with every value at start."""
    values = {}
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise VcdError(f"{source}: no $enddefinitions")

        opened = False
        for line in stream:
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                if time > end:
                    break
                if time >= start and not opened:
                    out.write(f"#{start}\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    opened = True
                if opened and time > start:
                    out.write(line)
            elif opened:
                if head != "$":
                    out.write(line)
            elif head in "01xzXZ":
                values[line[1:].strip()] = line
            elif head in "bBrR":
                values[line.split()[1]] = line
        if not opened:
            raise VcdError(f"{source}: nothing between {start} and {end}")
        out.write(f"#{end}\n")
