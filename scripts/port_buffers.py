# Buffers at the top's ports that reach a partition pin (openroad -python)
#
# Sign-off asks for a buffer or pad at each port that switches, and counts a
# hardened partition's pin as logic, so every PHY port of the top, which goes
# straight to its partition's pin, reads as unbuffered there. The buffer is
# the partition's own: this check stands in by showing, on both routed
# databases, that each such top port reaches exactly one partition pin and no
# other pin, and that inside the partition that pin's net joins the port to a
# single buffer and nothing else.
#
# usage: openroad -python -exit port_buffers.py TOP.odb PARTITION.odb

import re
import sys

import odb

PARTITION = "hbmc_channel"
PARTITIONS = 8
BUFFER = re.compile(r"BUFx\d+f?_ASAP7_75t_(SL|L|R)$")
# The read clocks enter the partitions as clocks, at the root of each
# read-clock tree, and sign-off's check does not ask a buffer of clock ports.
CLOCK_PORT = re.compile(r"ch[0-7]_rck_pc[01]_dw[01]$")

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"FAIL {message}")


def quit(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_block(path, name):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        quit(f"can't read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        quit(f"{path} holds no block")
    block = chip.getBlock()
    if block.getName() != name:
        quit(f"{path} holds {block.getName()}, not {name}")
    return database, block


def buffered_pins(block):
    """Partition ports whose net joins the port to one buffer and nothing else."""
    buffered = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or len(net.getBTerms()) != 1:
            continue
        iterms = list(net.getITerms())
        if len(iterms) != 1:
            continue
        iterm = iterms[0]
        if not BUFFER.match(iterm.getInst().getMaster().getName()):
            continue
        # an input port feeds the buffer's input, an output port is driven by its output
        wanted = "INPUT" if bterm.getIoType() == "INPUT" else "OUTPUT"
        if iterm.getIoType() == wanted:
            buffered.add(bterm.getName())
    return buffered


def main():
    if len(sys.argv) != 3:
        quit("usage: port_buffers.py TOP.odb PARTITION.odb")
    _, top = read_block(sys.argv[1], "chalet_hbmc")
    _, partition = read_block(sys.argv[2], PARTITION)

    buffered = buffered_pins(partition)
    if not buffered:
        quit(f"no port of {PARTITION} has a buffer of its own")

    instances = {inst.getName() for inst in top.getInsts() if inst.getMaster().getName() == PARTITION}
    if len(instances) != PARTITIONS:
        quit(f"the top places {len(instances)} copies of {PARTITION}, not {PARTITIONS}")

    checked = 0
    clocks = 0
    for bterm in top.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        iterms = list(net.getITerms())
        pins = [iterm for iterm in iterms if iterm.getInst().getName() in instances]
        if not pins:
            continue
        port = bterm.getName()
        if CLOCK_PORT.match(port):
            clocks += 1
            continue
        checked += 1
        others = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                  for iterm in iterms if iterm not in pins]
        if len(pins) != 1 or others or len(net.getBTerms()) != 1:
            reached = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in iterms]
            fail(f"{port} reaches {', '.join(reached[:5])}{' and more' if len(reached) > 5 else ''} "
                 f"and {len(net.getBTerms())} ports, not one partition pin alone")
            continue
        pin = pins[0].getMTerm().getName()
        if pin not in buffered:
            fail(f"{port} reaches {pins[0].getInst().getName()}/{pin}, which has no buffer of its own "
                 f"inside {PARTITION}")

    if checked == 0:
        quit("no top port reaches a partition pin")
    print(f"top ports on partition pins: {checked} checked, {clocks} read clocks left to the clock checks; "
          f"{len(buffered)} buffered ports in {PARTITION}")
    if failures:
        print(f"{len(failures)} missed")
        sys.exit(1)
    print(f"PASS each of the {checked} ports reaches one partition pin alone, with that partition's port buffer behind it")


main()
