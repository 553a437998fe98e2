from common import CannotRun


# insertion is the latest late arrival at a register or SRAM clock pin, counted from the clock's
# source, and skew the spread of the registers' arrivals midway between early and late, so that
# the derate, which the slack already carries, does not count into it
def clock_figures(records):
    sources = {(record["corner"], record["clock"]): record["late"] for record in records["source"]}
    groups = {}
    for record in records["sink"]:
        groups.setdefault((record["corner"], record["clock"]), []).append(record)
    figures = []
    for (corner, clock), sinks in sorted(groups.items()):
        if (corner, clock) not in sources:
            raise CannotRun(f"no source arrival of {clock} at {corner}")
        timed = [sink for sink in sinks if sink["kind"] in ("register", "macro")]
        registers = [(sink["early"] + sink["late"]) / 2 for sink in sinks if sink["kind"] == "register"]
        if not registers:
            raise CannotRun(f"no register clocked by {clock} at {corner}")
        latest = max(timed, key=lambda sink: sink["late"])
        figures.append({
            "corner": corner, "clock": clock, "registers": len(registers),
            "insertion": latest["late"] - sources[(corner, clock)], "latest": latest["pin"],
            "skew": max(registers) - min(registers)})
    return figures
