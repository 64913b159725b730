"""Scenario files: stimulus for the model in JSON, and a printout of its results."""

import json

from . import constants as c
from .frames import (config_frame, data_frame, entry_record, entry_value, register_record,
                     station_address, time_load_value, with_bad_fcs)
from .switch import Switch


class ScenarioError(ValueError):
    pass


def build_record(item):
    if "entry" in item:
        value = entry_value(item["offset"], item["length"], item["source"], item["destinations"],
                            item.get("frame_id", 0), item.get("last", False))
        return entry_record(item["entry"], value, item.get("copy_mask", 0))
    if "register" in item:
        name = item["register"]
        if name not in c.REGISTER_NAMES:
            raise ScenarioError("unknown register %r" % name)
        if name == "TIME_LOAD":
            value = time_load_value(item["local_time"], item["next_start"])
        else:
            value = item["value"]
        return register_record(c.REGISTER_NAMES[name], value)
    raise ScenarioError("record without entry or register: %r" % item)


def apply_event(switch, event):
    if "at" not in event:
        raise ScenarioError("event without a time: %r" % event)
    at = event["at"]
    if "config" in event:
        body = event["config"]
        records = [build_record(item) for item in body.get("records", [])]
        sa = station_address(0x30, body.get("reply_id", 0))
        frame = config_frame(records, sa=sa, reply=body.get("reply", False), length=body.get("length"))
        if body.get("bad_fcs", False):
            frame = with_bad_fcs(frame)
        switch.receive(event["port"], frame, at)
    elif "frame" in event:
        body = event["frame"]
        count = body.get("count", 1)
        interval = body.get("interval", 0)
        for number in range(count):
            frame = data_frame(body.get("length", 64), body.get("frame_id", 0),
                               seed=body.get("seed", 0) + number)
            if body.get("bad_fcs", False):
                frame = with_bad_fcs(frame)
            switch.receive(event["port"], frame, at + number * interval,
                           rx_error=body.get("rx_error", False),
                           odd_dibits=body.get("odd_dibits", False))
    elif "core_reset" in event:
        switch.core_reset(at, event["core_reset"])
    elif "ref_reset" in event:
        switch.ref_reset(at, event["ref_reset"])
    else:
        raise ScenarioError("event of unknown kind: %r" % event)


def load(path):
    with open(path) as handle:
        scenario = json.load(handle)
    for key in ("until", "events"):
        if key not in scenario:
            raise ScenarioError("%s: no %r" % (path, key))
    return scenario


def run(scenario):
    switch = Switch(desc_per_port=scenario.get("desc_per_port", c.DESC_PER_PORT))
    for event in scenario["events"]:
        apply_event(switch, event)
    switch.run(scenario["until"])
    return switch


def results(switch):
    frames = []
    for record in switch.transmitted():
        frames.append({
            "port": record.port,
            "start_cycle": record.start,
            "start_ns": round(record.start * c.CORE_PERIOD_NS, 1),
            "local_time": record.local_start,
            "length": len(record.frame),
            "sent_bytes": record.sent_bytes,
            "source": record.source,
            "frame_id": record.frame_id,
            "entry": record.entry,
            "outcome": record.outcome,
            "bytes": record.frame.hex(),
        })
    return {
        "cycle": switch.now,
        "local_time": switch.local_time(),
        "frames": frames,
        "counters": switch.counters.ports,
        "vote_repairs": switch.counters.vote_repairs,
        "alarm": switch.alarm,
        "alarm_pad": int(switch.alarm_pad),
    }


def report(switch, title="", show_bytes=False):
    summary = results(switch)
    lines = []
    if title:
        lines.append(title)
    lines.append("cycle %d, local time %d" % (summary["cycle"], summary["local_time"]))
    lines.append("")
    heading = "%-5s %12s %12s %12s %7s %6s %4s %6s  %s" % (
        "port", "start cycle", "start ns", "local time", "length", "source", "id", "entry", "outcome")
    for port in range(c.PORTS):
        chosen = [frame for frame in summary["frames"] if frame["port"] == port]
        if not chosen:
            continue
        lines.append(heading)
        for frame in chosen:
            lines.append("%-5d %12d %12.1f %12d %7d %6d %4d %6d  %s" % (
                frame["port"], frame["start_cycle"], frame["start_ns"], frame["local_time"],
                frame["length"], frame["source"], frame["frame_id"], frame["entry"], frame["outcome"]))
            if show_bytes:
                lines.append("      " + frame["bytes"])
        lines.append("")
    if not summary["frames"]:
        lines.append("no frame leaves any port")
        lines.append("")
    lines.append("%-5s %10s %10s %10s %10s %10s" % ("port", *c.COUNTER_NAMES))
    for port in range(c.PORTS):
        counts = summary["counters"][port]
        lines.append("%-5d %10d %10d %10d %10d %10d" % (port, *(counts[name] for name in c.COUNTER_NAMES)))
    lines.append("")
    lines.append("vote repairs %d, alarm 0x%03x, alarm pad %d" % (
        summary["vote_repairs"], summary["alarm"], summary["alarm_pad"]))
    return "\n".join(lines)
