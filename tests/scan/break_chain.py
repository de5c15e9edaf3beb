import argparse
import glob
import os
import sys

from netlist import ChainError, Design, NetlistError, read_models, read_netlist


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with the edits of a scan case.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    options = parser.parse_args()

    try:
        cells, _ = read_models(sorted(glob.glob(os.path.join(options.models, "asap7sc7p5t_*.v"))))
        modules = read_netlist(options.netlist)
        design = Design(modules, cells, options.top)
    except NetlistError as error:
        sys.exit(f"error: {error}")
    top = modules[options.top]
    instances = {instance.name: instance for instance in top.instances}

    # connect CHAIN POSITION PIN SOURCE, where POSITION counts the chain's
    # flops from 1 at scan_in and SOURCE is a constant or pin:NAME, the net on
    # another pin of the same flop
    edits = []
    with open(options.case) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "connect" or len(words) != 5:
                sys.exit(f"error: {options.case}:{number}: expected 'connect CHAIN POSITION PIN SOURCE'")
            _, chain, position, pin, source = words
            try:
                flops = design.chain(options.top, f"scan_in[{int(chain)}]")["flops"]
            except ChainError as error:
                sys.exit(f"error: {options.case}:{number}: {error}")
            if not 1 <= int(position) <= len(flops):
                sys.exit(f"error: {options.case}:{number}: chain {chain} has {len(flops)} flops")
            name = flops[int(position) - 1]
            if name not in instances:
                sys.exit(f"error: {options.case}:{number}: {name} is inside a block")
            instance = instances[name]
            if pin not in instance.spans:
                sys.exit(f"error: {options.case}:{number}: {name} has no pin {pin}")
            if source.startswith("pin:"):
                other = source[4:]
                if other not in instance.spans:
                    sys.exit(f"error: {options.case}:{number}: {name} has no pin {other}")
                start, end = instance.spans[other]
                source = top.text[start:end]
            elif source not in ("1'b0", "1'b1"):
                sys.exit(f"error: {options.case}:{number}: unknown source {source}")
            start, end = instance.spans[pin]
            print(f"{name}.{pin}: {top.text[start:end].strip()} -> {source}")
            edits.append((start, end, source))

    if not edits:
        sys.exit(f"error: {options.case} has no edit")
    text = top.text
    for start, end, source in sorted(edits, reverse=True):
        text = text[:start] + source + text[end:]
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
