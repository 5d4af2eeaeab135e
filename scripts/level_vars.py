import math
import tomllib


class LevelError(Exception):
    pass


def read(path, names):
    """{name: value} of the named [vars] of a sign-off configuration, each a finite number"""
    try:
        with open(path, "rb") as text:
            config = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise LevelError(f"cannot read {path}: {error}")

    # the windows sit in the configuration itself, not in the locked limits that it includes
    table = config.get("vars")
    if not isinstance(table, dict):
        raise LevelError(f"{path} has no [vars]")
    found = {}
    problems = []
    for name in names:
        value = table.get(name)
        if value is None:
            problems.append(f"no {name}")
            continue
        try:
            if isinstance(value, bool):
                raise ValueError
            number = float(value)
            if not math.isfinite(number):
                raise ValueError
        except (TypeError, ValueError):
            problems.append(f"{name} = {value!r} is no number")
            continue
        found[name] = number
    if problems:
        raise LevelError(f"{path} [vars]: {', '.join(problems)}")
    return found
