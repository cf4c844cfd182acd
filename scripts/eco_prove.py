"""Proof that a patched database equals the synthesis, with both cut at their registers."""

import itertools
import re
import subprocess

import eco_patch as netlists


def cone(netlist, library, alias, nets):
    """Combinational cells behind the nets, and the sources they start from."""
    cells = []
    sources = {}
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            sources[net] = None
            continue
        key, inverted = netlists.source_key(netlist, library, alias, driver[0], driver[1])
        if key is not None:
            sources[net] = (key, inverted)
            continue
        cell = driver[0]
        cells.append((cell, driver[1]))
        master = library[netlist.masters[cell]]
        for pin in master.inputs:
            source = netlist.cells[cell].get(pin)
            if source is None:
                raise SystemExit("eco_prove: input %s of %s is open" % (pin, cell))
            stack.append(source)
    return cells, sources


def write_blif(path, netlist, library, cells, sources, outputs, inputs):
    names = {}

    def name(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    input_index = {key: k for k, key in enumerate(inputs)}
    lines = [".model cut", ".inputs " + " ".join("i%d" % k for k in range(len(inputs))),
             ".outputs " + " ".join("o%d" % k for k in range(len(outputs)))]
    for net, source in sources.items():
        if source is None:
            lines.append(".names %s" % name(net))
            continue
        key, inverted = source
        lines.append(".names i%d %s" % (input_index[key], name(net)))
        lines.append("0 1" if inverted else "1 1")
    for cell, pin in cells:
        master = library[netlist.masters[cell]]
        function = master.eval[pin]
        inputs_of = [netlist.cells[cell][input_pin] for input_pin in master.inputs]
        lines.append(".names %s" % " ".join([name(net) for net in inputs_of] + [name(netlist.driver_net(cell, pin))]))
        for values in itertools.product((0, 1), repeat=len(master.inputs)):
            if function(*values) & 1:
                lines.append("".join(str(value) for value in values) + (" 1" if values else "1"))
    for k, net in enumerate(outputs):
        lines.append(".names %s o%d" % (name(net), k))
        lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(arguments, library, base, synth, alias, name="prove"):
    for netlist in (base, synth):
        outputs = {}
        for net, (cell, pin) in netlist.driver.items():
            outputs[(cell, pin)] = net
        netlist.driver_net = lambda cell, pin, outputs=outputs: outputs[(cell, pin)]

    base_sim = netlists.Simulator(base, library)
    synth_sim = netlists.Simulator(synth, library, alias)
    base_flops = netlists.flops_of(base, library)
    base_sinks = netlists.sinks(base, library)
    pairs = []
    missing = []
    for label, net in sorted(netlists.sinks(synth, library).items()):
        kind, rest = label.split(":", 1)
        if kind == "flop":
            key, pin = rest.rsplit("/", 1)
            label = "flop:%s/%s" % (alias.get(key, key), pin)
        if label not in base_sinks:
            missing.append(label)
            continue
        pairs.append((label, base_sinks[label], net))
    unlike = [label for label, base_net, synth_net in pairs
              if base_sim.value(base_net) != synth_sim.value(synth_net)]
    report = ["%d outputs of the cut paired, %d without a partner in the database, %d unlike on random patterns"
              % (len(pairs), len(missing), len(unlike))]
    report.extend("  no partner: %s" % label for label in missing)
    report.extend("  unlike: %s" % label for label in unlike[:50])

    scope = tuple(arguments.scope.split(",")) if arguments.scope else ("",)
    chosen = [(label, base_net, synth_net) for label, base_net, synth_net in pairs
              if label.split(":", 1)[1].startswith(scope)]
    base_cells, base_sources = cone(base, library, {}, [base_net for _, base_net, _ in chosen])
    synth_cells, synth_sources = cone(synth, library, alias, [synth_net for _, _, synth_net in chosen])
    inputs = sorted({source[0] for source in base_sources.values() if source is not None} |
                    {source[0] for source in synth_sources.values() if source is not None})
    write_blif("%s/%s_database.blif" % (arguments.out, name), base, library, base_cells, base_sources,
               [base_net for _, base_net, _ in chosen], inputs)
    write_blif("%s/%s_synthesis.blif" % (arguments.out, name), synth, library, synth_cells, synth_sources,
               [synth_net for _, _, synth_net in chosen], inputs)
    with open("%s/%s_outputs.txt" % (arguments.out, name), "w") as handle:
        for k, (label, _, _) in enumerate(chosen):
            handle.write("o%d %s\n" % (k, label))
    report.append("proof on %d outputs (scope %s): %d cells of the database, %d of the synthesis, %d inputs"
                  % (len(chosen), arguments.scope or "all", len(base_cells), len(synth_cells), len(inputs)))
    try:
        result = subprocess.run(["yosys-abc", "-c", "cec -T %d -C 100000 %s/%s_database.blif %s/%s_synthesis.blif"
                                 % (arguments.timeout, arguments.out, name, arguments.out, name)],
                                capture_output=True, text=True, timeout=arguments.timeout + 60)
        text = result.stdout + result.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        text = "ABC did not finish: %s" % error
    with open("%s/%s_abc.log" % (arguments.out, name), "w") as handle:
        handle.write(text)
    report.extend(line[:200] for line in text.splitlines()
                  if line.startswith(("Networks", "Verification", "Output", "ABC did not")))
    equal = "Networks are equivalent" in text and "NOT" not in text
    report.append("EQUIVALENT" if equal and not unlike and not missing else "NOT PROVED EQUIVALENT")
    with open("%s/%s.txt" % (arguments.out, name), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if equal and not unlike and not missing else 1


def miter(folder, name, base, synth, library, alias, pairs, conflicts=20000, timeout=1800):
    """Proves pairs of (database net, synthesis net) equal; returns the indices not proved."""
    base_cells, base_sources = cone(base, library, {}, [pair[0] for pair in pairs])
    synth_cells, synth_sources = cone(synth, library, alias, [pair[1] for pair in pairs])
    keys = {}
    lines = []

    def emit(netlist, cells, sources, prefix):
        names = {}

        def net_name(net):
            if net not in names:
                names[net] = "%s%d" % (prefix, len(names))
            return names[net]
        for net, source in sources.items():
            if source is None:
                lines.append(".names %s" % net_name(net))
                continue
            key, inverted = source
            keys.setdefault(key, "i%d" % len(keys))
            lines.append(".names %s %s" % (keys[key], net_name(net)))
            lines.append("0 1" if inverted else "1 1")
        for cell, pin in cells:
            master = library[netlist.masters[cell]]
            function = master.eval[pin]
            inputs = [netlist.cells[cell][input_pin] for input_pin in master.inputs]
            output = netlist.driver_net(cell, pin)
            lines.append(".names %s" % " ".join([net_name(net) for net in inputs] + [net_name(output)]))
            for values in itertools.product((0, 1), repeat=len(master.inputs)):
                if function(*values) & 1:
                    lines.append("".join(str(value) for value in values) + (" 1" if values else "1"))
        return net_name

    for netlist in (base, synth):
        if not hasattr(netlist, "driver_net"):
            outputs = {(cell, pin): net for net, (cell, pin) in netlist.driver.items()}
            netlist.driver_net = lambda cell, pin, outputs=outputs: outputs[(cell, pin)]
    base_name = emit(base, base_cells, base_sources, "a")
    synth_name = emit(synth, synth_cells, synth_sources, "b")
    for k, pair in enumerate(pairs):
        lines.append(".names %s %s m%d" % (base_name(pair[0]), synth_name(pair[1]), k))
        if len(pair) > 2 and pair[2]:
            lines.extend(("00 1", "11 1"))
        else:
            lines.extend(("10 1", "01 1"))
    header = [".model miter", ".inputs " + " ".join(sorted(keys.values(), key=lambda text: int(text[1:]))),
              ".outputs " + " ".join("m%d" % k for k in range(len(pairs)))]
    path = "%s/%s.blif" % (folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(header + lines + [".end"]) + "\n")
    result_path = "%s/%s_fraig.blif" % (folder, name)
    try:
        subprocess.run(["yosys-abc", "-c", "read_blif %s; strash; fraig -C %d; write_blif %s"
                        % (path, conflicts, result_path)], capture_output=True, text=True, timeout=timeout,
                       check=True)
    except (OSError, subprocess.SubprocessError) as error:
        print("eco_prove: ABC failed on %s: %s" % (path, error))
        return list(range(len(pairs)))
    constant = set()
    with open(result_path) as handle:
        text = handle.read().split("\n")
    for k, line in enumerate(text):
        match = re.match(r"\.names (m\d+)$", line.strip())
        if match and (k + 1 >= len(text) or text[k + 1].strip() in ("0", "") or text[k + 1].startswith(".")):
            constant.add(match.group(1))
    return [k for k in range(len(pairs)) if "m%d" % k not in constant]
