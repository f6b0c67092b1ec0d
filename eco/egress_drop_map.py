# Egress drop on the spares of the routed top

import re

import eco_map

MASK = eco_map.MASK

# Address bits are set one time in eight in the simulation, so that the
# decode's wide products are seen true
SPARSE = ("u_csr_core.addr_q",)

# The discard bit runs to three gates beside its valid register, which
# can land far apart where the spares near the crossbar are used up
REPEAT = {"discard": 100}


def inverse(value):
    return ~value & MASK


def pair_index(i, j):
    return i * 7 - (i * (i - 1)) // 2 + (j - i - 1)


class Values:
    """The base's register values and the RTL's terms over them"""

    def __init__(self, design):
        reg = design.register
        self.reset = reg("u_reset.spine_reset_q")
        self.phase1 = reg("phase_q[0]") & inverse(reg("phase_q[1]"))
        state = [reg(f"u_csr_core.state_q[{k}]") for k in range(2)]
        count = [reg(f"u_csr_core.count_q[{k}]") for k in range(4)]
        self.run = inverse(state[0]) & state[1]
        self.count0 = inverse(count[0] | count[1] | count[2] | count[3])
        self.count12 = inverse(count[0]) & inverse(count[1]) & count[2] & count[3]
        self.addr = [reg(f"u_csr_core.addr_q[{k}]") for k in range(16)]
        self.write = reg("u_csr_core.write_q")
        self.wdata = [reg(f"u_csr_core.wdata_q[{k}]") for k in range(8)]
        self.is_drop = self.addr[2]
        for k in [0, 1] + list(range(3, 16)):
            self.is_drop &= inverse(self.addr[k])
        self.request = [[reg(f"u_arbiter.request_q[{8 * i + e}]") for e in range(8)] for i in range(8)]
        self.older = [reg(f"u_arbiter.older_q[{k}]") for k in range(28)]
        self.hold = [reg(f"u_unicast.centre_q[{e}]") for e in range(8)]
        self.credit = [[reg(f"u_arbiter.count_q[{4 * e + k}]") for k in range(4)] for e in range(8)]
        self.credit_in = [reg(f"u_arbiter.credit_q[{e}]") for e in range(8)]
        self.grant = [[reg(f"u_arbiter.grant_q[{8 * e + i}]") for i in range(8)] for e in range(8)]

    def wins(self, egress, drop=0):
        room = self.credit[egress][3] | self.credit[egress][2]
        enable = inverse(self.hold[egress]) & (room | drop)
        wins = []
        for i in range(8):
            win = enable & self.request[i][egress]
            for j in range(8):
                if j != i:
                    above = self.older[pair_index(i, j)] if i < j else inverse(self.older[pair_index(j, i)])
                    win &= inverse(self.request[j][egress]) | above
            wins.append(win)
        return enable, wins


def build(patch):
    design = patch.design
    values = Values(design)

    def need(label, value, polarity=None):
        found = patch.find(label, value, polarity)
        if found is None:
            raise SystemExit(f"eco_map: FAIL no net of the base computes {label}")
        return found

    def root(label, value):
        """The first net of the base that computes value or its complement: every
        other such net is a repeater or inverter behind it"""
        if not patch.index:
            patch.build_index()
        nets = {net: False for net in patch.index.get(value, [])}
        nets.update({net: True for net in patch.index.get(inverse(value), [])})
        roots = []
        for net, inverted in nets.items():
            instance, pin = design.drivers[net]
            inputs = [bits[0] for name, bits in instance.pins.items()
                      if bits and design.cells[instance.master].get(name, ("input",))[0] != "output"]
            repeater = re.match(r"^(BUF|HB|INV)", instance.master) and len(inputs) == 1 and inputs[0] in nets
            if not repeater:
                roots.append((net, inverted))
        if len(roots) != 1:
            raise SystemExit(f"eco_map: FAIL {label} has {len(roots)} roots in the base: {roots}")
        net, inverted = roots[0]
        patch.found[label] = (net, inverted, sorted(nets))
        return ("net", net, False), inverted

    def existing(label, value):
        return patch.find(label, value, False)

    def complement(label, value, signal, first=False, near=None):
        """A base net that carries value, else an inverter of signal"""
        return existing(label, value) or inverter(label, signal, first=first, near=near)

    def register_net(name, pin="QN"):
        return ("net", design.pin_net(design.registers[name], pin), False)

    def d_net(name):
        return ("net", design.pin_net(design.registers[name], "D"), False)

    def gate(label, *choices, near=None, first=False, spare=None):
        return patch.gate(list(choices), near=near, label=label, first=first, spare=spare)

    def inverter(label, signal, first=False, near=None):
        return gate(label, ("inverter", {"A": signal}), ("nor", {"A": signal}), ("aoi", {"B": signal}), first=first,
                    near=near)

    def nand(label, a, b, first=False, near=None):
        return gate(label, ("nand", {"A": a, "B": b}), ("oai", {"A1": a, "B": b}), ("aoi", {"A1": a, "A2": b}),
                    first=first, near=near)

    def nor(label, a, b, first=False, near=None):
        return gate(label, ("nor", {"A": a, "B": b}), ("oai", {"A1": a, "A2": b, "B": ("high",)}), first=first,
                    near=near)

    def and2(label, a, b):
        return gate(label, ("mux", {"A1": a, "A2": b}))

    def mux(label, select, one, select_low, zero):
        return gate(label, ("mux", {"A1": select, "A2": one, "B1": select_low, "B2": zero}))

    def flop(label, data, near):
        return gate(label, ("flop", {"D": data}), near=near)

    # Base nets that the change reads
    reset_n = register_net("u_reset.spine_reset_q")
    send = need("send", values.run & values.count0 & inverse(values.reset), False)
    capture = need("capture", values.run & values.count12, False)
    phase1 = need("phase1", values.phase1, False)
    phase1_or_reset = need("phase1_or_reset", values.phase1 | values.reset, False)
    address_n = {k: register_net(f"u_csr_core.addr_q[{k}]") for k in range(16)}
    write_n = register_net("u_csr_core.write_q")
    wdata_n = [register_net(f"u_csr_core.wdata_q[{k}]") for k in range(8)]

    # Products of inverted address bits that the base already decodes
    if not patch.index:
        patch.build_index()
    cubes = {}
    for value, nets in patch.index.items():
        bits = frozenset(k for k in range(16) if value & values.addr[k] == 0)
        if len(bits) < 2 or 2 in bits:
            continue
        product = MASK
        for k in bits:
            product &= inverse(values.addr[k])
        if product == value:
            cubes.setdefault(bits, nets[0])
    wanted = set(range(16)) - {2}
    cover = []
    while wanted and cubes:
        bits, net = max(cubes.items(), key=lambda item: (len(item[0] & wanted), -len(item[0])))
        if not bits & wanted or bits - (set(range(16)) - {2}):
            break
        cover.append(("net", net, False))
        wanted -= bits
        print(f"eco_map: address bits {sorted(bits)} are zero on {net}")
    literals = cover + [address_n[k] for k in sorted(wanted)]

    # EGRESS_DROP decode: AND of the literals and address bit 2
    csr = [design.registers["u_csr_core.addr_q[2]"], design.registers["u_csr_core.write_q"]]
    address2 = inverter("address2", address_n[2])
    literals.append(address2)
    level = 0
    while len(literals) > 1:
        pairs = []
        for index in range(0, len(literals) - 1, 2):
            name = f"decode_{level}_{index // 2}"
            if level % 2 == 0:
                pairs.append(("n", nand(name, literals[index], literals[index + 1])))
            else:
                pairs.append(("p", nor(name, literals[index], literals[index + 1])))
        rest = literals[len(literals) - len(literals) % 2:]
        # Bring every term to the polarity of the next level
        next_literals = []
        for polarity, signal in pairs:
            next_literals.append(signal)
        for signal in rest:
            next_literals.append(inverter(f"decode_{level}_odd", signal))
        literals = next_literals
        level += 1
    is_drop = literals[0] if level % 2 == 0 else inverter("is_drop", literals[0])

    # Write enable and the multiplexer selects of the drop register
    write = complement("write", values.write, write_n)
    write_select_n = nand("write_select_n", is_drop, write)
    write_select = nor("write_select", write_select_n, complement("send_n", inverse(values.run & values.count0 & inverse(values.reset)), send))
    reset = complement("reset", values.reset, reset_n)
    keep_select = nor("keep_select", write_select, reset)
    wdata = [complement(f"wdata{k}", values.wdata[k], wdata_n[k]) for k in range(8)]

    # Buffer the selects, each of which reaches eight multiplexers
    wdata_registers = [design.registers[f"u_csr_core.wdata_q[{k}]"] for k in range(8)]
    write_select = gate("write_select_buffered", ("buffer", {"A": write_select}), ("strong_buffer", {"A": write_select}),
                        near=wdata_registers)
    keep_select = gate("keep_select_buffered", ("buffer", {"A": keep_select}), ("strong_buffer", {"A": keep_select}),
                       near=wdata_registers)

    # Drop register, eight spare flops beside the register block. Each bit
    # feeds the register block's feedback and read-back from its own output,
    # and the arbiter 135 um away through a buffer beside it.
    drop_n = []
    drop_n_local = []
    drop_feedback = []
    for k in range(8):
        near = [design.registers[f"u_csr_core.wdata_q[{k}]"]]
        flop_index = len(patch.gates)
        data = gate(f"drop_next{k}", ("mux", {"A1": write_select, "A2": wdata[k], "B1": keep_select,
                                               "B2": ("gate", flop_index + 2)}), near=near)
        register = gate(f"drop_q{k}", ("flop", {"D": data}), near=near)
        drop_n_local.append(register)
        drop_feedback.append(inverter(f"drop_feedback{k}", register, near=near))
        assert patch.gates[flop_index + 2]["label"] == f"drop_feedback{k}"
        drop_n.append(gate(f"drop_n{k}", ("strong_buffer", {"A": register}), ("buffer", {"A": register}), near=near))

    # Read-back and the error of the new address
    read_n = nand("read_n", capture, reset_n)
    read_select_n = nand("read_select_n", is_drop, write_n)
    read_select = nor("read_select", read_n, read_select_n)
    read_registers = [design.registers[f"u_csr_core.read_data_q[{k}]"] for k in range(8)]
    read_select = gate("read_select_buffered", ("buffer", {"A": read_select}), ("strong_buffer", {"A": read_select}),
                       near=read_registers)
    read_select_inverted = inverter("read_select_inverted", read_select, near=read_registers)
    for k in range(8):
        name = f"u_csr_core.read_data_q[{k}]"
        near = [design.registers[name]]
        before = design.signal(d_net(name)[1])
        if k % 2 == 0:
            new_n = gate(f"read_next_n{k}", ("aoi", {"A1": read_select, "A2": drop_feedback[k], "B": d_net(name)}),
                         near=near, first=True)
            patch.move(design.registers[name], "D", inverter(f"read_next{k}", new_n, near=near, first=True))
        else:
            old_n = complement(f"read_old_n{k}", inverse(before), d_net(name), near=near, first=True)
            new = gate(f"read_next{k}", ("oai", {"A1": read_select_inverted, "A2": drop_n_local[k], "B": old_n}),
                       near=near, first=True)
            patch.move(design.registers[name], "D", new)
    decoded = nor("decoded", read_n, complement("is_drop_n", inverse(values.is_drop), is_drop))
    old_error = d_net("u_csr_core.error_q")
    error_old_n = complement("error_old_n", inverse(design.signal(old_error[1])), old_error)
    error_next = nor("error_next", error_old_n, decoded)
    patch.move(design.registers["u_csr_core.error_q"], "D", error_next)

    # Arbiter: grant while dropped, no credit taken. These gates lie on the
    # arbiter's critical paths, so they take the nearest spares first.
    for egress in range(8):
        enable_value, wins = values.wins(egress)
        any_win = 0
        for win in wins:
            any_win |= win
        hold = need(f"hold{egress}", values.hold[egress], False)
        enable, enable_inverted = root(f"enable{egress}", enable_value)
        driver = design.drivers[enable[1]][0].name
        point = design.places[driver]
        spare, distance = patch.claim("mux", point)
        if enable_inverted and distance < 20:
            # One gate on the critical path: enable_n & (hold | drop_n)
            new_enable = gate(f"enable_n{egress}", ("mux", {"A1": enable, "A2": hold, "B1": enable, "B2": drop_n[egress]}),
                              near=[driver], spare=spare)
        else:
            enable_n = enable if enable_inverted else inverter(f"enable_inverted{egress}", enable, first=True)
            new_enable = gate(f"enable{egress}", ("oai", {"A1": hold, "A2": drop_n[egress], "B": enable_n}), first=True)
            if enable_inverted:
                new_enable = inverter(f"enable_n{egress}", new_enable, first=True)
        patch.move_loads(enable[1], new_enable)

        decrement, decrement_inverted = root(f"decrement{egress}", any_win & values.phase1)
        true_decrement = inverter(f"decrement{egress}", decrement, first=True) if decrement_inverted else decrement
        new_decrement_n = nand(f"decrement_n{egress}", true_decrement, drop_n[egress], first=True)
        if not decrement_inverted:
            new_decrement_n = inverter(f"decrement_true{egress}", new_decrement_n, first=True)
        patch.move_loads(decrement[1], new_decrement_n)

    # Discard register beside each valid register, loaded with the grants.
    # The load and keep selects reach eight gates along the crossbar, so each
    # comes from a strong buffer (a BUFx2 on the load gave 412 ps at SS).
    # discard_next = phase1 & ~reset ? drop : (~phase1 & ~reset ? discard : 0)
    valid_registers = [design.registers[f"u_crossbar.out_valid_q[{egress}]"] for egress in range(8)]
    load_n = nand("load_n", phase1, reset_n)
    load_inverted = inverter("load_inverted", load_n)
    load = gate("load", ("strong_buffer", {"A": load_inverted}), near=valid_registers)
    keep_inverted = inverter("keep_inverted", phase1_or_reset)
    keep = gate("keep", ("strong_buffer", {"A": keep_inverted}), near=valid_registers)
    for egress in range(8):
        valid = f"u_crossbar.out_valid_q[{egress}]"
        near = [design.registers[valid]]
        drop = inverter(f"drop{egress}", drop_n[egress], first=True, near=near)
        flop_index = len(patch.gates)
        take = nand(f"discard_take_n{egress}", load, drop, first=True, near=near)
        hold_term = nand(f"discard_hold_n{egress}", keep, ("gate", flop_index + 4), first=True, near=near)
        data = nand(f"discard_next{egress}", take, hold_term, first=True, near=near)
        discard_n = gate(f"discard_q{egress}", ("flop", {"D": data}), near=near, first=True)
        discard = inverter(f"discard{egress}", discard_n, first=True, near=near)
        assert patch.gates[flop_index + 4]["label"] == f"discard{egress}"
        spare, distance = patch.claim("mux", design.places[near[0]])
        if distance < 20:
            new_valid = gate(f"valid_next{egress}", ("mux", {"A1": d_net(valid), "A2": discard_n}), near=near, spare=spare)
        else:
            old_valid = design.signal(d_net(valid)[1])
            old_valid_n = complement(f"valid_old_n{egress}", inverse(old_valid), d_net(valid), first=True, near=near)
            new_valid = nor(f"valid_next{egress}", old_valid_n, discard, first=True, near=near)
        patch.move(design.registers[valid], "D", new_valid)


WATCHED = [f"u_csr_core.read_data_q[{k}]" for k in range(8)] + ["u_csr_core.error_q"]


def check(patch, before):
    design = patch.design
    values = Values(design)
    failures = []

    def next_state(name):
        return design.signal(design.pin_net(design.registers[name], "D"))

    def spare_state(label):
        gate = next(gate for gate in patch.gates if gate["label"] == label and gate["kind"] == "flop")
        return design.state[gate["spare"]], design.signal(design.pin_net(gate["spare"], "D"))

    def compare(label, got, wanted):
        if got != wanted:
            failures.append(f"{label}: {bin(got ^ wanted).count('1')} of {eco_map.WIDTH} states differ")

    reset_n = inverse(values.reset)
    drop = []
    write_select = values.run & values.count0 & reset_n & values.is_drop & values.write
    for k in range(8):
        state, data = spare_state(f"drop_q{k}")
        drop.append(state)
        compare(f"drop{k} next", data, reset_n & ((write_select & values.wdata[k]) | (inverse(write_select) & state)))

    read_select = values.run & values.count12 & reset_n & values.is_drop & inverse(values.write)
    for k in range(8):
        name = f"u_csr_core.read_data_q[{k}]"
        compare(f"{name} next", next_state(name), before[name] | (read_select & drop[k]))
    decoded = values.run & values.count12 & reset_n & values.is_drop
    compare("u_csr_core.error_q next", next_state("u_csr_core.error_q"), before["u_csr_core.error_q"] & inverse(decoded))

    for egress in range(8):
        state, data = spare_state(f"discard_q{egress}")
        compare(f"discard{egress} next", data,
                reset_n & ((values.phase1 & drop[egress]) | (inverse(values.phase1) & state)))
        selected = 0
        for i in range(8):
            selected |= values.grant[egress][i]
        compare(f"out_valid_q[{egress}] next", next_state(f"u_crossbar.out_valid_q[{egress}]"),
                reset_n & selected & inverse(state))

        _, wins = values.wins(egress, drop[egress])
        any_win = 0
        for i, win in enumerate(wins):
            any_win |= win
            name = f"u_arbiter.grant_q[{8 * egress + i}]"
            compare(f"{name} next", next_state(name),
                    reset_n & ((values.phase1 & win) | (inverse(values.phase1) & values.grant[egress][i])))
        decrement = values.phase1 & any_win & inverse(drop[egress])

        # Counter: count + credit - 4 on a decrement, 15 in reset, bit by bit
        got = [next_state(f"u_arbiter.count_q[{4 * egress + k}]") for k in range(4)]
        wanted = [0, 0, 0, 0]
        for sample in range(eco_map.WIDTH):
            mask = 1 << sample
            count = sum(1 << k for k in range(4) if values.credit[egress][k] & mask)
            count += 1 if values.credit_in[egress] & mask else 0
            count -= 4 if decrement & mask else 0
            count = 15 if values.reset & mask else count % 16
            for k in range(4):
                if count >> k & 1:
                    wanted[k] |= mask
        for k in range(4):
            compare(f"u_arbiter.count_q[{4 * egress + k}] next", got[k], wanted[k])
    return failures
