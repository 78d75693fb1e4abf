# ======================================================================
# handoff_check_tap.py    TAP instruction map against the RTL
# ======================================================================
# The map's codes, lengths and fields are read against rtl/tme_tap.sv,
# rtl/tme_mbist.sv, rtl/tme.sv and the TAP table of the interface
# specification. Its BIST procedure is then applied, tck cycle by tck
# cycle, to the TAP and the BIST controller in Icarus with every macro
# passing, and must read done in all twelve fields.

import os
import re
import subprocess
import sys

map_file, root, work = sys.argv[1:4]
root = os.path.abspath(root)
failures = 0


def verdict(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def read(path):
    with open(os.path.join(root, path)) as source:
        return source.read()


def finish():
    if failures:
        print(f"handoff_check_tap: {failures} failed")
        sys.exit(1)
    print("handoff_check_tap: all passed")
    sys.exit(0)


# ----------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------

with open(map_file) as source:
    lines = source.read().splitlines()

values = {}
instructions = {}
fields = {}
macros = {}
steps = []
in_steps = False
for line in lines:
    match = re.match(r"(ir_length|ir_capture|ir_reset|idcode|march_cycles|done_cycles|done_sync_tck)\s+(\S+)$", line)
    if match:
        values[match.group(1)] = match.group(2)
    match = re.match(r"([01]{4})\s+(\w+)\s+(\w+)\s+(\d+)\s", line)
    if match:
        instructions[match.group(2)] = (match.group(1), int(match.group(4)))
    match = re.match(r"10i(?:\+(\d+))?(?::10i\+(\d+))?\s+(done|fail|first)\b", line)
    if match:
        high = int(match.group(1) or 0)
        low = int(match.group(2)) if match.group(2) else high
        fields[match.group(3)] = (high, low)
    match = re.match(r"(\d+)\s+(u_\w+)\s+(\d+)\s+(\d+)\s+(u_\w+)\s+(\d+)$", line)
    if match:
        macros[int(match.group(1))] = (match.group(2), int(match.group(3)))
        macros[int(match.group(4))] = (match.group(5), int(match.group(6)))
    if re.match(r"step\s+tms\s+tdi\s+tck$", line):
        in_steps = True
        continue
    if in_steps:
        if not line.strip():
            in_steps = False
        elif not line.startswith("="):
            steps.append(re.split(r"\s{2,}", line.strip()))

expected_keys = ["ir_length", "ir_capture", "ir_reset", "idcode", "march_cycles", "done_cycles", "done_sync_tck"]
missing = [key for key in expected_keys if key not in values]
verdict(not missing and instructions and fields and macros and steps,
        f"map gives {len(values)} values, {len(instructions)} instructions, {len(fields)} fields, "
        f"{len(macros)} macros and {len(steps)} steps" + (f" (missing {', '.join(missing)})" if missing else ""))
if failures:
    finish()

# ----------------------------------------------------------------------
# TAP
# ----------------------------------------------------------------------

tap = read("rtl/tme_tap.sv")
codes = {name: code for name, code in re.findall(r"localparam logic \[3:0\] IR_(\w+)\s*=\s*4'b([01]{4});", tap)}
widths = {name: int(high) + 1 for high, name in re.findall(r"logic\s+\[(\d+):0\]\s+(\w+);", tap)}
widths.update({name: 1 for name in re.findall(r"logic\s+(\w+);", tap)})
idcode = re.search(r"localparam logic \[31:0\] IDCODE\s*=\s*32'h([0-9A-Fa-f]+);", tap)
capture = re.search(r"state_q == CAPTURE_IR\) begin\s+ir_shift_q <= IR_(\w+);", tap)
reset = re.search(r"if \(!trst_n\) begin\s+ir_q <= IR_(\w+);", tap)

verdict(values["ir_length"] == str(widths.get("ir_q")), f"instruction register of {widths.get('ir_q')} bits")
verdict(capture and values["ir_capture"] == codes.get(capture.group(1)),
        f"instruction register captures {values['ir_capture']}")
verdict(reset and values["ir_reset"] == codes.get(reset.group(1)), f"instruction register resets to {values['ir_reset']}")
verdict(idcode and int(values["idcode"], 16) == int(idcode.group(1), 16), f"IDCODE {values['idcode']}")

# Data register of each instruction, by its name in tme_tap.sv
registers = {"IDCODE": "idcode_shift_q", "SCAN": "bypass_q", "BIST_CTRL": "control_shift_q",
             "BIST_STATUS": "status_shift_q"}
wrong = []
for name, (code, length) in sorted(instructions.items()):
    if codes.get(name) != code or widths.get(registers.get(name)) != length:
        wrong.append(f"{name} {code} {length}")
unlisted = sorted(set(codes) - set(instructions))
verdict(not wrong and not unlisted and set(instructions) == set(registers),
        f"codes and lengths of {', '.join(sorted(instructions))} as in tme_tap.sv"
        + (f" (differ: {', '.join(wrong)})" if wrong else "") + (f" (not in the map: {', '.join(unlisted)})" if unlisted else ""))

interface = read("doc/interface.rst")
specified = {name: (code, int(length)) for code, name, length in
             re.findall(r"^\s+([01]{4})\s+(\w+)\s+(\d+) bits?\b", interface, re.MULTILINE)}
verdict(specified == instructions, f"instructions as in the interface specification's TAP table ({len(specified)})")

# ----------------------------------------------------------------------
# BIST status and macros
# ----------------------------------------------------------------------

mbist = read("rtl/tme_mbist.sv")
status = re.search(r"assign status\[10\*m \+: 10\] = \{first_address_q\[m\], failed_q\[m\], done_q\};", mbist)
address_bits = re.search(r"logic \[11:0\]\[(\d+):0\]\s+first_address_q;", mbist)
layout = {"done": (0, 0), "fail": (1, 1), "first": (2 + int(address_bits.group(1)), 2)} if address_bits else {}
verdict(status is not None and fields == layout, f"status fields {fields} as tme_mbist.sv packs them")

top = read("rtl/tme.sv")
wired = {}
for kind, name, body in re.findall(r"tme_sram_(\d+)x\d+ (u_\w+) \((.*?)\);", top, re.DOTALL):
    index = re.search(r"\.bist_fail\s*\(bist_fail\[(\d+)\]\)", body)
    if index:
        wired[int(index.group(1))] = (name, int(kind))
verdict(len(wired) == 12 and wired == macros, f"macro order and depths of {len(macros)} macros as wired in tme.sv")

elements = re.findall(r"localparam logic \[2:0\] (\w+)\s*=\s*3'd\d;", mbist)
single = re.search(r"assign single\s*=\s*\(element_q == (\w+)\) \| \(element_q == (\w+)\);", mbist)
depth_bits = re.search(r"localparam int\s+BITS = (\d+) \+ s;", mbist)
sequencers = re.search(r"for \(genvar s = 0; s < (\d+); s\+\+\)", mbist)
if single and depth_bits and sequencers:
    operations = sum(1 if element in single.groups() else 2 for element in elements)
    deepest = 2 ** (int(depth_bits.group(1)) + int(sequencers.group(1)) - 1)
    march = operations * deepest
else:
    march = None
verdict(march is not None and values["march_cycles"] == str(march),
        f"March C- of {len(elements)} elements on {deepest if march else '?'} words takes {march} cycles")

# ----------------------------------------------------------------------
# Procedure
# ----------------------------------------------------------------------
# The TMS and TDI columns are expanded into one entry a tck cycle, after
# one cycle that leaves Test-Logic-Reset. TDI bits go to the shift edges
# of the step, in order.

NEXT = {
    "reset": ("idle", "reset"), "idle": ("idle", "select_dr"), "select_dr": ("capture_dr", "select_ir"),
    "capture_dr": ("shift_dr", "exit1_dr"), "shift_dr": ("shift_dr", "exit1_dr"),
    "exit1_dr": ("pause_dr", "update_dr"), "pause_dr": ("pause_dr", "exit2_dr"),
    "exit2_dr": ("shift_dr", "update_dr"), "update_dr": ("idle", "select_dr"),
    "select_ir": ("capture_ir", "reset"), "capture_ir": ("shift_ir", "exit1_ir"),
    "shift_ir": ("shift_ir", "exit1_ir"), "exit1_ir": ("pause_ir", "update_ir"),
    "pause_ir": ("pause_ir", "exit2_ir"), "exit2_ir": ("shift_ir", "update_ir"),
    "update_ir": ("idle", "select_dr"),
}


def expand_tms(text):
    text = re.sub(r"^0 for at least (\d+) cycles$", lambda match: " ".join(["0"] * int(match.group(1))), text)
    text = re.sub(r"(\d) x (\d+)", lambda match: " ".join([match.group(1)] * int(match.group(2))), text)
    return [int(bit) for bit in re.findall(r"[01]", text)]


entries = [(0, 0)]
state = "idle"
bad_steps = []
reads = {}
for step in steps:
    if len(step) != 4:
        bad_steps.append(" ".join(step))
        continue
    name, tms_text, tdi_text, cycles = step
    tms = expand_tms(tms_text)
    tdi = [int(bit) for bit in re.findall(r"[01]", tdi_text.split(" in ")[0])] if tdi_text != "-" else []
    if len(tms) != int(cycles):
        bad_steps.append(f"{name}: {len(tms)} tms values for {cycles} cycles")
    shifts = 0
    for bit in tms:
        shifting = state in ("shift_dr", "shift_ir")
        value = tdi[shifts] if shifting and shifts < len(tdi) else 0
        if shifting:
            shifts += 1
            if state == "shift_dr":
                reads.setdefault(name, []).append(len(entries))
        entries.append((bit, value))
        state = NEXT[state][bit]
    if state != "idle" or (tdi and shifts != len(tdi)):
        bad_steps.append(f"{name}: ends in {state}, {shifts} shifts for {len(tdi)} tdi bits")
verdict(not bad_steps, f"{len(steps)} steps of {len(entries) - 1} tck cycles, each back in Run-Test/Idle"
        + (f" ({'; '.join(bad_steps[:3])})" if bad_steps else ""))

os.makedirs(work, exist_ok=True)
with open(os.path.join(work, "tap_steps.mem"), "w") as memory:
    for tms, tdi in entries:
        memory.write(f"{tms}{tdi}\n")

sources = [os.path.join(root, path) for path in
           ("tests/cases/tap_bist_tb.sv", "rtl/tme_tap.sv", "rtl/tme_mbist.sv", "rtl/tme_sync.sv")]
compiled = subprocess.run(["iverilog", "-g2012", "-s", "tap_bist_tb", "-o", "tap_bist.vvp"] + sources,
                          cwd=work, capture_output=True, text=True)
verdict(compiled.returncode == 0, "TAP and BIST controller compile" + (f": {compiled.stderr.strip()[:200]}"
                                                                      if compiled.returncode else ""))
if compiled.returncode:
    finish()
try:
    run = subprocess.run(["vvp", "-n", "tap_bist.vvp", f"+steps={len(entries)}"], cwd=work,
                         capture_output=True, text=True, timeout=300)
    output = run.stdout
except subprocess.TimeoutExpired:
    output = ""
with open(os.path.join(work, "tap_bist.log"), "w") as log:
    log.write(output)

tdo = re.search(r"^TDO ([01]+)$", output, re.MULTILINE)
done = re.findall(r"^DONE_CYCLES (\d+)$", output, re.MULTILINE)
verdict(tdo is not None and len(tdo.group(1)) == len(entries), f"simulation ran {len(entries)} tck cycles")
verdict(len(done) == 1 and 0 <= int(values["done_cycles"]) - int(done[0]) <= 1,
        f"done {done[0] if done else 'never'} clk cycles after the request, map gives {values['done_cycles']}")

status_reads = [name for name in reads if len(reads[name]) == 120]
verdict(len(status_reads) == 1, f"one step shifts 120 bits: {', '.join(status_reads)}")
if tdo and len(status_reads) == 1:
    bits = [int(tdo.group(1)[index]) for index in reads[status_reads[0]]]
    undone = [index for index in range(12) if bits[10 * index] != 1]
    failed = [index for index in range(12) if any(bits[10 * index + 1:10 * index + 10])]
    verdict(not undone and not failed, f"the read shows done in {12 - len(undone)} of 12 fields and no fail"
            + (f" (not done: macros {undone})" if undone else "") + (f" (fail or address: {failed})" if failed else ""))

finish()
