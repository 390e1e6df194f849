# Sign-off settings of the rendezvous datatype engine in every speed grade
include = "signoff/rndv_engine.limits.toml"

# Activity from the sustained workload run of the testbench
[power]
workload = "test=workload"

# Macros, with the project's own simulation models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Crossings between core_clk and reg_clk
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset inputs, each released through a reset synchronizer in both domains"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_csr_block.u_command_queue.write_gray_q",
            "u_csr_block.u_command_queue.read_gray_q",
            "u_csr_block.u_completion_queue.write_gray_q",
            "u_csr_block.u_completion_queue.read_gray_q",
            "u_csr_block.u_drop_counter.gray_q"]
gated_by = ["rst_core_cross_q", "rst_reg_cross_q"]
reason   = "Gray-coded queue pointers and dropped-beat count, two flops a bit, cleared by the crossing resets"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_block.u_command_queue.entry_q*"]
reason = "command words are held from the push until the core has read them, and read only after the write pointer has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_block.u_completion_queue.entry_q*"]
reason = "completion slots are held from the push until the pop, and read only after the write pointer has crossed"

[[crossing]]
scheme = "static"
from   = ["u_csr_block.default_window*"]
reason = "DEFAULT_WINDOW is read by the core only during its window walk, which stops and restarts while a register reset is seen in the core, and software does not write it during a core reset or the walk"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the RTL flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what   = "constant_output"
names  = ["hostwr_addr[0]", "hostwr_addr[1]", "hostwr_addr[2]", "hostwr_addr[3]", "hostwr_addr[4]", "hostwr_addr[5]",
          "readreq_data[100]", "readreq_data[101]", "readreq_data[102]", "readreq_data[103]", "readreq_data[104]",
          "readreq_data[105]", "readreq_data[106]", "readreq_data[107]", "readreq_data[108]", "readreq_data[109]",
          "readreq_data[110]", "readreq_data[111]", "readreq_data[112]", "readreq_data[113]", "readreq_data[114]",
          "readreq_data[115]", "readreq_data[116]", "readreq_data[117]", "readreq_data[118]", "readreq_data[119]",
          "readreq_data[120]", "readreq_data[121]", "readreq_data[122]", "readreq_data[123]", "readreq_data[124]",
          "readreq_data[125]", "readreq_data[126]", "readreq_data[127]"]
reason = "host writes are whole 64-byte lines, so address bits 5:0 are zero, and read request bits 127:100 are reserved as zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are word aligned and the byte address bits are ignored"
