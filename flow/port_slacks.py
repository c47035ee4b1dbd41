"""Rows of a port slack table, as flow/views_slack.tcl writes them.

A row is: port, direction, check, edge of the port's signal, slack in ps or
"none" where the check has no path, the clock of the worst path and the pin at
its other end.
"""


def read_rows(path):
    """The rows as tuples (port, direction, check, edge, slack or None, clock, pin).

    Raises ValueError on a row that can't be read or a file without rows."""
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if (len(fields) != 7 or fields[1] not in ('input', 'output') or fields[2] not in ('setup', 'hold')
                    or fields[3] not in ('rise', 'fall')):
                raise ValueError(f'{path}: unreadable row: {line.rstrip()}')
            port, direction, check, edge, slack, clock, pin = fields
            try:
                value = None if slack == 'none' else float(slack)
            except ValueError:
                raise ValueError(f'{path}: unreadable slack: {line.rstrip()}') from None
            rows.append((port, direction, check, edge, value, clock, pin))
    if not rows:
        raise ValueError(f'{path} holds no port slack')
    return rows
