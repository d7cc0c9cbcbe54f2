# ==================================================================
# small_blocks.py : small agg_top netlists for the check faults
# ==================================================================

CHAINS = 16
CHAIN_FLOPS = 2


def netlist(ports, wires, cells):
    lines = [f"module agg_top ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    for name in wires:
        lines.append(f"  wire {name};")
    lines.append("")
    for master, name, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {name} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def scan_block(held_flop=None):
    """Sixteen chains of two scan flops, chain 15 on tmo_clk.

    held_flop (chain, flop) has its SE pin tied low, so that it captures D
    in shift and breaks its chain while the stitching itself stays intact.
    """
    ports = [("input", 1, "clk"), ("input", 1, "tmo_clk"), ("input", 1, "rst_n"), ("input", 1, "tmo_rst_n"),
             ("input", 1, "scan_en"), ("input", CHAINS, "scan_in"), ("output", CHAINS, "scan_out")]
    wires = ["low"]
    cells = [("TIELOx1_ASAP7_75t_R", "tie_low", {"L": "low"})]
    for chain in range(CHAINS):
        clock = "tmo_clk" if chain == CHAINS - 1 else "clk"
        previous = f"chain_{chain}_in"
        wires.append(previous)
        cells.append(("BUFx2_ASAP7_75t_R", f"scan_in_buffer_{chain}", {"A": f"scan_in[{chain}]", "Y": previous}))
        for flop in range(CHAIN_FLOPS):
            output = f"chain_{chain}_q_{flop}"
            wires.append(output)
            enable = "low" if held_flop == (chain, flop) else "scan_en"
            cells.append(("SDFHx1_ASAP7_75t_R", f"chain_{chain}_flop_{flop}",
                          {"CLK": clock, "D": "low", "SE": enable, "SI": previous, "QN": output}))
            previous = output
        cells.append(("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{chain}", {"A": previous, "Y": f"scan_out[{chain}]"}))
    return netlist(ports, wires, cells)


def chains_report():
    """Chain lengths as the flow's scan_chains.txt gives them."""
    lines = []
    for chain in range(CHAINS):
        clock = "tmo_clk" if chain == CHAINS - 1 else "clk"
        lines.append(f"chain {chain:2d}  {clock:<8s} {CHAIN_FLOPS:4d} flops  first chain_{chain}_flop_0  "
                     f"last chain_{chain}_flop_{CHAIN_FLOPS - 1}")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

def reset_block(unreset_valid=False):
    """s_axis_tready from a register cleared by rst_n, other controls tied low.

    With unreset_valid, m_axis_tvalid comes from a toggling register that
    no reset reaches, so it stays unknown after reset.
    """
    ports = [("input", 1, "clk"), ("input", 1, "rst_n"), ("input", 1, "tmo_clk"), ("input", 1, "tmo_rst_n"),
             ("input", 128, "s_axis_tdata"), ("input", 1, "s_axis_tvalid"), ("input", 1, "s_axis_tlast"),
             ("output", 1, "s_axis_tready"), ("output", 128, "m_axis_tdata"), ("output", 1, "m_axis_tvalid"),
             ("output", 1, "m_axis_tlast"), ("output", 7, "m_axis_tdest"), ("output", 2, "m_axis_tuser"),
             ("input", 1, "m_axis_tready"), ("input", 1, "scan_en"), ("input", 16, "scan_in"),
             ("output", 16, "scan_out")]
    wires = ["low", "high", "ready_n", "valid_n", "valid_next"]
    cells = [("TIELOx1_ASAP7_75t_R", "tie_low", {"L": "low"}),
             ("TIEHIx1_ASAP7_75t_R", "tie_high", {"H": "high"}),
             ("DFFASRHQNx1_ASAP7_75t_R", "ready_reg",
              {"CLK": "clk", "D": "high", "RESETN": "rst_n", "SETN": "high", "QN": "ready_n"}),
             ("INVx1_ASAP7_75t_R", "ready_inverter", {"A": "ready_n", "Y": "s_axis_tready"})]
    if unreset_valid:
        cells += [("DFFHQNx1_ASAP7_75t_R", "valid_reg", {"CLK": "clk", "D": "valid_next", "QN": "valid_n"}),
                  ("INVx1_ASAP7_75t_R", "valid_inverter", {"A": "valid_n", "Y": "valid_next"}),
                  ("BUFx2_ASAP7_75t_R", "valid_buffer", {"A": "valid_n", "Y": "m_axis_tvalid"})]
    else:
        cells.append(("BUFx2_ASAP7_75t_R", "valid_buffer", {"A": "low", "Y": "m_axis_tvalid"}))
    tied = ["m_axis_tlast"] + [f"m_axis_tdest[{bit}]" for bit in range(7)] + \
        [f"m_axis_tuser[{bit}]" for bit in range(2)] + [f"scan_out[{bit}]" for bit in range(16)] + \
        [f"m_axis_tdata[{bit}]" for bit in range(128)]
    for index, port in enumerate(tied):
        cells.append(("BUFx2_ASAP7_75t_R", f"tie_buffer_{index}", {"A": "low", "Y": port}))
    return netlist(ports, wires, cells)


# ------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------

def vt_block(slvt_cells, total_cells=10, last_master=None):
    """A buffer chain with slvt_cells of its total_cells in SLVT.

    last_master, when given, replaces the master of the last buffer.
    """
    ports = [("input", 1, "clk"), ("output", 1, "scan_out")]
    wires = [f"stage_{index}" for index in range(total_cells - 1)]
    nets = ["clk"] + wires + ["scan_out"]
    cells = []
    for index in range(total_cells):
        flavour = "SL" if index < slvt_cells else "R"
        master = last_master if last_master and index == total_cells - 1 else f"BUFx2_ASAP7_75t_{flavour}"
        cells.append((master, f"buffer_{index}", {"A": nets[index], "Y": nets[index + 1]}))
    return netlist(ports, wires, cells)


def buffer_lef(master):
    """LEF of a made-up buffer on the kit's site, pins without shapes."""
    return f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO {master}
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.324 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END {master}

END LIBRARY
"""


# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

def hold_block(sram_cone=False):
    """A register to register path and a scan link, each with a hold buffer.

    With sram_cone, the functional path's gate drives an SRAM write data
    pin instead of the capture register, so that its hold buffer sits
    upstream of logic on a cone that ends at the SRAM.
    """
    ports = [("input", 1, "clk"), ("input", 1, "scan_in"), ("output", 1, "scan_out")]
    wires = ["low", "high", "launch_n", "held", "gated", "captured_n", "scan_held", "[127:0] write_data"]
    cells = [("TIELOx1_ASAP7_75t_R", "tie_low", {"L": "low"}),
             ("TIEHIx1_ASAP7_75t_R", "tie_high", {"H": "high"}),
             ("DFFHQNx1_ASAP7_75t_R", "launch_reg", {"CLK": "clk", "D": "low", "QN": "launch_n"}),
             ("HB1xp67_ASAP7_75t_R", "hold1", {"A": "launch_n", "Y": "held"}),
             ("NAND2xp33_ASAP7_75t_R", "data_gate", {"A": "held", "B": "high", "Y": "gated"}),
             ("DFFHQNx1_ASAP7_75t_R", "capture_reg",
              {"CLK": "clk", "D": "low" if sram_cone else "gated", "QN": "captured_n"}),
             ("BUFx2_ASAP7_75t_R", "data_buffer", {"A": "gated" if sram_cone else "low", "Y": "write_data[0]"}),
             ("fakeram_256x128", "u_sram", {"clk": "clk", "wd_in": "write_data"}),
             ("HB1xp67_ASAP7_75t_R", "hold2", {"A": "scan_in", "Y": "scan_held"}),
             ("SDFHx1_ASAP7_75t_R", "scan_reg", {"CLK": "clk", "D": "low", "SE": "low", "SI": "scan_held",
                                                  "QN": "scan_out"})]
    return netlist(ports, wires, cells)
