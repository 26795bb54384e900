import check_host
from mfib import refmodel

# t_PUNT and t_ROOM of the specification (Punt path)
T_PUNT_NS = check_host.T_PUNT_NS
T_ROOM_NS = 304
ROTATION_NS = check_host.ROTATION_NS
CORE_NS = check_host.CORE_NS
PUNT_WORDS = check_host.PUNT_WORDS
PUNT_DESCRIPTORS = check_host.PUNT_DESCRIPTORS
LABELS = {"igmp": refmodel.PUNT_IGMP, "pim": refmodel.PUNT_PIM, "rpf": refmodel.PUNT_RPF,
          "linklocal": refmodel.PUNT_LINK_LOCAL, "noroute": refmodel.PUNT_NO_ROUTE}


def punt_queue(run, record, rx):
    """Every punted frame in the order it met the bucket, matched port by port to the probe."""
    return check_host.punt_queue({"run": run, "record": record, "rx": rx}, LABELS)


def pop_times(run):
    """Issue of each PUNT_POP write in ns: the first register write after the start of each frame read.

    The drain reads the status, then the frame, then writes PUNT_POP, and
    writes no other register in between.
    """
    writes = sorted(time / 1000 for kind, time, _ in check_host.read_probe(run) if kind == "W")
    pops = []
    for start in check_host.punt_read_times(run):
        later = [time for time in writes if time > start]
        if not later:
            raise ValueError(f"no register write after the punt read at {start:.0f} ns")
        pops.append(later[0])
    return pops


def lacks_room(queue, pops, time):
    words, descriptors, head = check_host.punt_memory(queue, pops, time)
    return head is not None and (words + head["words"] > PUNT_WORDS
                                 or descriptors >= PUNT_DESCRIPTORS)


def extra_check(check, run, record, rx, steps, events, results):
    _, phase, config = check
    try:
        queue, wrong = punt_queue(run, record, rx)
        pops = pop_times(run)
    except (OSError, ValueError) as error:
        results.check(f"punt-ports-{phase}", False, str(error))
        results.check(f"punt-room-{phase}", False, str(error))
        return
    resets = check_host.reset_windows(events)
    mine = [entry for entry in queue if entry["label"].startswith(f"{phase}:")]
    problems, room_problems = list(wrong), []
    bounded = behind = waited = 0
    worst = worst_room = None
    for entry in mine:
        end, decided = entry["end"], entry["decided"]
        if end is None:
            continue
        name = f"port {entry['port']} frame {entry['index']} ({entry['label']})"
        words, descriptors, _ = check_host.punt_memory(queue, pops, decided - CORE_NS)
        if words + entry["words"] > PUNT_WORDS or descriptors >= PUNT_DESCRIPTORS:
            problems.append(f"{name} met the bucket at {decided:.0f} ns with {words} words and "
                            f"{descriptors} frames held")
        if any(begin < decided and end < finish for begin, finish in resets):
            problems.append(f"{name} met a reset")
            continue
        moments = sorted({end} | {other["decided"] for other in queue if end < other["decided"] < decided}
                         | {pop for pop in pops if end < pop < decided})
        if any(lacks_room(queue, pops, time) for time in moments):
            waited += 1
            before = [pop for pop in pops if pop < decided]
            if not before:
                room_problems.append(f"{name} waited for room and met the bucket with no pop")
                continue
            pop = before[-1]
            ahead = sum((other["cells"] + 1) * ROTATION_NS for other in queue
                        if pop < other["decided"] < decided)
            late = decided - pop - ahead
            worst_room = late if worst_room is None else max(worst_room, late)
            if decided > max(end + T_PUNT_NS, pop + T_ROOM_NS) + ahead:
                room_problems.append(f"{name} met the bucket {decided - pop:.0f} ns after the pop "
                                     f"and {decided - end:.0f} ns after its last byte, {ahead} ns "
                                     f"of it for the frames between")
            continue
        ahead = sum((other["cells"] + 1) * ROTATION_NS for other in queue
                    if other["port"] != entry["port"] and end < other["decided"] < decided)
        bounded += 1
        behind += ahead > 0
        late = decided - end - ahead
        worst = late if worst is None else max(worst, late)
        if late > T_PUNT_NS:
            problems.append(f"{name} met the bucket {decided - end:.0f} ns after its last byte, "
                            f"{ahead} ns of it for frames of other ports")

    ports = {entry["port"] for entry in mine}
    if len(ports) != config["ports"] or bounded + waited != len(mine):
        problems.append(f"{len(mine)} punted frames from {len(ports)} ports, {bounded} within "
                        f"t_PUNT's conditions and {waited} waited for room")
    if config["waited"] == 0 and behind == 0:
        problems.append("no frame had a frame of another port ahead of it")
    if waited != config["waited"]:
        room_problems.append(f"{waited} frames waited for room, {config['waited']} expected")
    if "status" in config:
        room_problems += held_at_read(record, steps, queue, config)
    print(f"punt ports {phase}: {len(mine)} frames from {len(ports)} ports, {bounded} against "
          f"t_PUNT with the allowance, worst {worst if worst is None else round(worst)} ns, "
          f"{behind} behind another port's frame; {waited} waited for room, worst "
          f"{worst_room if worst_room is None else round(worst_room)} ns after the pop "
          f"with the allowance")
    results.notes[f"punt-ports-{phase}"] = (len(mine), bounded, behind, worst, waited, worst_room)
    results.check(f"punt-ports-{phase}", not problems, "; ".join(problems[:4]))
    if config["waited"]:
        results.check(f"punt-room-{phase}", not room_problems, "; ".join(room_problems[:4]))


def held_at_read(record, steps, queue, config):
    """PUNT_STATUS read while frames wait counts exactly the frames decided before it."""
    index = next((number for number, step in enumerate(record["steps"])
                  if step["kind"] == "reg_read" and step["info"].get("label") == config["status"]),
                 None)
    status = check_host.read_word(record, steps, config["status"])
    if index is None or status is None or not steps.get(index - 1):
        return ["PUNT_STATUS not read"]
    sent = steps[index - 1][0]["time"] - check_host.T_CSW_NS
    held = [entry for entry in queue if entry["decided"] < sent]
    waiting = [entry for entry in queue if entry["decided"] > sent]
    problems = []
    if status >> 24 != len(held) or len(waiting) != config["waited"]:
        problems.append(f"PUNT_STATUS {status:#010x} read at {sent:.0f} ns: {status >> 24} frames, "
                        f"{len(held)} decided before and {len(waiting)} after")
    elif held and (status & 0x7FF != held[0]["length"] or status >> 16 & 7 != held[0]["port"]):
        problems.append(f"PUNT_STATUS {status:#010x}: head is not port {held[0]['port']}'s "
                        f"{held[0]['length']} bytes")
    return problems
