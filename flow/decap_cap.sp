* Capacitance of the decap cells between VDD and VSS at the slow corner (1.08 V, 125 C), from the kit's models
.lib cornerMOSlv.lib mos_ss
.temp 125
.subckt decap8 VDD VSS
XMN0 VSS VDD VSS VSS sg13_lv_nmos w=0.84u l=1u ng=2
XMP0 VDD VSS VDD VDD sg13_lv_pmos w=2u l=1u ng=2
.ends
.subckt decap4 VDD VSS
XMN0 VSS VDD VSS VSS sg13_lv_nmos w=0.42u l=1u ng=1
XMP0 VDD VSS VDD VDD sg13_lv_pmos w=1u l=1u ng=1
.ends
V8 a 0 DC 1.08 AC 1
X8 a 0 decap8
V4 b 0 DC 1.08 AC 1
X4 b 0 decap4
.control
ac lin 1 100meg 100meg
let c8 = abs(imag(i(V8)))/(2*3.14159265*100e6)
let c4 = abs(imag(i(V4)))/(2*3.14159265*100e6)
print c8 c4
.endc
.end
