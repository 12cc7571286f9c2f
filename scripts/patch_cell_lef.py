"""Write a run-time copy of the cell LEF in which the SET_B pin of the scan set flops is one port.

The LEF of sky130_fd_sc_hd__sdfstp_1, _2 and _4 gives SET_B as three ports, li1 alone, li1 with
one mcon, and met1, and leaves out the layout's second mcon, which joins the first li1 shape to
met1. The router then reached that li1 shape with a via of its own, 0.125 um beside the hidden cut,
and the two merged into a cut that breaks ct.1_b. Here the pin is one port with both cuts.

    python3 patch_cell_lef.py IN.lef OUT.lef
"""
import re
import sys

CELLS = ["sky130_fd_sc_hd__sdfstp_1", "sky130_fd_sc_hd__sdfstp_2", "sky130_fd_sc_hd__sdfstp_4"]
PORTS = """    PORT
      LAYER li1 ;
        RECT 6.640000 1.445000 7.065000 1.765000 ;
    END
    PORT
      LAYER li1 ;
        RECT 8.880000 1.425000 9.135000 1.545000 ;
        RECT 8.880000 1.545000 9.945000 1.725000 ;
      LAYER mcon ;
        RECT 8.940000 1.445000 9.110000 1.615000 ;
    END
    PORT
      LAYER met1 ;
"""
PORT = """    PORT
      LAYER li1 ;
        RECT 6.640000 1.445000 7.065000 1.765000 ;
        RECT 8.880000 1.425000 9.135000 1.545000 ;
        RECT 8.880000 1.545000 9.945000 1.725000 ;
      LAYER mcon ;
        RECT 6.640000 1.445000 6.810000 1.615000 ;
        RECT 8.940000 1.445000 9.110000 1.615000 ;
      LAYER met1 ;
"""


def main(source, target):
    text = open(source).read()
    for cell in CELLS:
        macro = re.search(rf"MACRO {cell}\n.*?\nEND {cell}\n", text, re.S)
        if not macro:
            sys.exit(f"patch_cell_lef: no macro {cell}")
        pin = re.search(r"  PIN SET_B\n.*?  END SET_B\n", macro.group(0), re.S)
        if not pin or pin.group(0).count(PORTS) != 1:
            sys.exit(f"patch_cell_lef: the ports of SET_B in {cell} are not the expected ones")
        patched = macro.group(0).replace(pin.group(0), pin.group(0).replace(PORTS, PORT))
        text = text.replace(macro.group(0), patched)
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
