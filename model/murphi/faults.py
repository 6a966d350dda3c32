#!/usr/bin/env python3
"""Seed one fault at a time into the protocol models and require that each run fails."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Size of the message model where every miss evicts
ONE_WAY = {
    "  REQUESTS: 2;": "  REQUESTS: 3;",
    "  TILES: 4;": "  TILES: 3;",
    "  LINES: 3;": "  LINES: 2;",
    "  WAYS: 2;": "  WAYS: 1;",
}

# One overlay entry and a room of one: a lookup is let through while the entry ahead of it
# takes the last free word
SMALL_OVERLAY = {
    "  OVERLAY: 3;": "  OVERLAY: 1;",
    "  ROOM: 2;": "  ROOM: 1;",
}

# name: (model, size, {text: replacement}, the check that must fire)
FAULTS = {
    "fill_before_writeback_b": (
        "esinor_messages", ONE_WAY,
        {"& !misses[m].issued & !writeback_pending(misses[m].line)": "& !misses[m].issued"},
        "a line being written back is neither cached nor fetched"),
    "read_passes_write": (
        "esinor_messages", {},
        {"       -> writes_out[bucket_of(entries[e].tile)] = 0)": "       -> true)"},
        "read returned data out of per-pixel order"),
    "write_passes_read": (
        "esinor_messages", {},
        {"       -> reads_out[bucket_of(entries[e].tile)] = 0)": "       -> true)"},
        "read returned data out of per-pixel order"),
    "resolve_out_of_order": (
        "esinor_messages", {},
        {"        o < e & entries[o].phase = WAITING & line_of": "        false & entries[o].phase = WAITING & line_of"},
        "resolve saw a tile state"),
    "writes_with_several_ids": (
        "esinor_messages", {},
        {"       & (transfers[a].kind = WRITE_BURST | transfers[a].kind = WRITEBACK_BURST);":
         "       & transfers[a].kind = WRITEBACK_BURST;"},
        "tile state and memory image agree when idle"),
    "second_fill_of_a_line": (
        "esinor_messages", {},
        {"& lookups_waiting(line) & !is_cached(line) & !fill_pending(line)":
         "& lookups_waiting(line) & !is_cached(line)"},
        "a line is cached or being filled, never both"),
    "no_dependency": (
        "esinor_messages", {},
        {"        o < e & (entries[o].phase = WAITING | entries[o].phase = READY) & conflicts(o, e)":
         "        false & conflicts(o, e)"},
        "read returned data out of per-pixel order"),
    "dirty_victim_dropped": (
        "esinor_messages", {},
        {"  if ways[w].valid & ways[w].dirty then\n    start_writeback(w);\n  end;\n  drop_way(w);\n  ways[w].reserved := true;":
         "  drop_way(w);\n  ways[w].reserved := true;"},
        "tile state and memory image agree when idle"),
    "no_overlay_merge": (
        "esinor_pipeline", {},
        {"  word := overlay_has(line, index) ? overlay[overlay_index(line, index)].word : macro_word;":
         "  word := macro_word;"},
        "resolve saw a tile state"),
    "drain_frees_a_word_written_in_that_cycle": (
        "esinor_pipeline", {},
        {"          if !(changed & changed_line = overlay_start[o].line & changed_index = overlay_start[o].index) then":
         "          if true then"},
        "tile state and memory image agree when idle"),
    "victim_read_before_drain": (
        "esinor_pipeline", {},
        {"    elsif victim & tag_valid & tag_dirty & !victim_read & overlay_has_line(tag_line) then":
         "    elsif false then"},
        "fill installed over a line with pending overlay words"),
    "fill_before_writeback_b_pipeline": (
        "esinor_pipeline", {},
        {"    if misses[i].used & misses[i].fill & !misses[i].issued & !writeback_pending(misses[i].line) then":
         "    if misses[i].used & misses[i].fill & !misses[i].issued then"},
        "a line being written back is not fetched"),
    "victim_with_lookup_in_flight": (
        "esinor_pipeline", {},
        {"     & !(tag_valid & resolving.valid & line_of(entries[resolving.entry].tile) = tag_line)\n"
         "     & !(tag_valid & next_resolving.valid & line_of(entries[next_resolving.entry].tile) = tag_line)\n": ""},
        "miss table full"),
    "lookup_passes_the_queue": (
        "esinor_pipeline", {},
        {"    admitted := queued = 0 & !port_busy & room": "    admitted := !port_busy & room"},
        "resolve saw a tile state"),
    "overlay_room_of_one": (
        "esinor_pipeline", SMALL_OVERLAY, {},
        "overlay full at resolve"),
    "install_before_writeback_read": (
        "esinor_pipeline", {},
        {"       & (!tag_valid | !tag_dirty | victim_read);": "       & true;"},
        "tile state and memory image agree when idle"),
    "read_passes_write_pipeline": (
        "esinor_pipeline", {},
        {"       & (entries[e].access = QUAD_READ -> writes_out = 0)": ""},
        "read returned data out of per-pixel order"),
}


def build(source, binary, threads):
    subprocess.run(["rumur", "--threads", str(threads), "--pack-state", "off",
                    "--deadlock-detection", "stuck", "--output", f"{binary}.c", str(source)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), f"{binary}.c", "-lpthread"], check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for generated models and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)

    missed = []
    for name in arguments.names or FAULTS:
        model, size, edits, expected = FAULTS[name]
        text = (HERE / f"{model}.m").read_text()
        for old, new in {**edits, **size}.items():
            if old not in text:
                print(f"FAULT {name}: text to replace not found: {old.strip()[:60]}")
                missed.append(name)
                break
            text = text.replace(old, new)
        else:
            source = folder / f"{name}.m"
            source.write_text(text)
            binary = folder / name
            build(source, binary, arguments.threads)
            try:
                run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=arguments.timeout)
                output = run.stdout + run.stderr
                code = run.returncode
            except subprocess.TimeoutExpired:
                output, code = "time-out", None
            (folder / f"{name}.log").write_text(output)
            found = re.search(r"error trace for the error:\s*\n\s*(.*)", output)
            steps = len(re.findall(r"^Rule .* fired", output, re.M))
            if code == 1 and found and expected in found.group(1):
                print(f"caught  {name}: {found.group(1).strip()} after {steps} steps")
            else:
                print(f"MISSED  {name}: exit {code}, {found.group(1).strip() if found else 'no error trace'}")
                missed.append(name)
    if missed:
        print(f"{len(missed)} fault(s) not caught: {' '.join(missed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
