"""Rows of a port slack table, as flow/views_slack.tcl writes them.

A row is: port, direction, check, edge of the port's signal, slack in ps or
"none" where the check has no path, the clock of the worst path and the pin at
its other end. A context table puts the context and the derate on the block's
instance in front of each row.
"""

CONTEXT_USES = ('budget', 'fit', 'held-out')


def parse_row(path, line, fields):
    """One row's fields as (port, direction, check, edge, slack or None, clock, pin)."""
    if (len(fields) != 7 or fields[1] not in ('input', 'output') or fields[2] not in ('setup', 'hold')
            or fields[3] not in ('rise', 'fall')):
        raise ValueError(f'{path}: unreadable row: {line.rstrip()}')
    port, direction, check, edge, slack, clock, pin = fields
    try:
        value = None if slack == 'none' else float(slack)
    except ValueError:
        raise ValueError(f'{path}: unreadable slack: {line.rstrip()}') from None
    return port, direction, check, edge, value, clock, pin


def read_rows(path):
    """The rows as tuples (port, direction, check, edge, slack or None, clock, pin).

    Raises ValueError on a row that can't be read or a file without rows."""
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            rows.append(parse_row(path, line, line.rstrip('\n').split('\t')))
    if not rows:
        raise ValueError(f'{path} holds no port slack')
    return rows


def read_context_rows(path):
    """{(context, derate): [rows as read_rows gives them]} of a context table.

    Raises ValueError on a row that can't be read, a port row given twice in one
    context or a file without rows."""
    tables = {}
    seen = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 9:
                raise ValueError(f'{path}: unreadable row: {line.rstrip()}')
            row = parse_row(path, line, fields[2:])
            key = (fields[0], fields[1], row[0], row[2], row[3])
            if key in seen:
                raise ValueError(f'{path}: row given twice: {line.rstrip()}')
            seen.add(key)
            tables.setdefault((fields[0], fields[1]), []).append(row)
    if not tables:
        raise ValueError(f'{path} holds no port slack')
    return tables


def read_contexts(path):
    """[(name, data_ps, clock_ps, load_ff, use)] of the contexts file, numbers as floats.

    The budget context gives 'driver' for its transitions and 'budget' for its load."""
    contexts = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5 or fields[4] not in CONTEXT_USES:
                raise ValueError(f'{path}: unreadable context: {line.rstrip()}')
            name, data, clock, load, use = fields
            if use == 'budget':
                if (name, data, clock, load) != ('budget', 'driver', 'driver', 'budget'):
                    raise ValueError(f'{path}: the budget context is named budget and takes the drivers and loads of the constraints')
                contexts.append((name, data, clock, load, use))
                continue
            try:
                numbers = [float(value) for value in (data, clock, load)]
            except ValueError:
                raise ValueError(f'{path}: unreadable context: {line.rstrip()}') from None
            if min(numbers) < 0:
                raise ValueError(f'{path}: negative transition or load: {line.rstrip()}')
            contexts.append((name, *numbers, use))
    names = [context[0] for context in contexts]
    if len(set(names)) != len(names):
        raise ValueError(f'{path}: a context is named twice')
    if [context[4] for context in contexts].count('budget') != 1:
        raise ValueError(f'{path}: not exactly one budget context')
    return contexts
