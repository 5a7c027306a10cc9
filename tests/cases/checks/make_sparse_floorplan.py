import os
import sys

out = sys.argv[1]
os.makedirs(os.path.dirname(out), exist_ok=True)
with open(out, "w") as handle:
    handle.write("""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 169938 159840 ) ;
COMPONENTS 2 ;
    - u_node0.u_ram fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_record0.u_ram fakeram_256x128 + FIXED ( 10000 90000 ) N ;
END COMPONENTS
END DESIGN
""")
