# Sign-off settings that the base and the ECO revision share

# The run-time copy of the macro's LEF adds antenna gate areas to its inputs, which the kit's LEF lacks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_line_store/*/u_macro/addr0*", "u_line_store/*/u_macro/wmask0*"]
reason = "the macro's 0.04 ns transition limit on its address and mask pins is out of reach for any driver at the end of a channel route; the constraints hold them to 0.5 ns, the limit of the macro's other inputs"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched into eight chains after global placement"

# The APB offset's two low bits and the write data above the widest field are not part of the register map.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "byte offsets within a word are ignored and every register field lies in bits 6 to 0, as the interface description states"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.set_request", "u_frame_ctrl.set_acknowledge", "u_frame_ctrl.report_request", "u_regfile.report_acknowledge", "u_frame_ctrl.pix_ready"]
reason = "the request and acknowledge levels of the two four-phase handshakes and the pixel domain's ready level, each into a two-stage bde_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.held_luma_en", "u_regfile.held_chroma_en", "u_regfile.held_min_spacing", "u_regfile.held_flatness"]
to = ["u_frame_ctrl.received_luma_en", "u_frame_ctrl.received_chroma_en", "u_frame_ctrl.received_min_spacing", "u_frame_ctrl.received_flatness"]
reason = "the held copy of the settings does not change while its request is up, and the pixel side loads it on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.report_corrected", "u_frame_ctrl.report_frame", "u_frame_ctrl.report_overlong", "u_frame_ctrl.report_offset"]
to = ["u_regfile.corrected_q", "u_regfile.frame_q", "u_regfile.overlong_q", "u_regfile.offset_q"]
reason = "the held report does not change while its request is up, and the APB side loads it on the synchronized request's rising edge"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "the pixel reset port, asserted asynchronously and released through bde_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset port, asserted asynchronously and released through bde_reset_sync"

# Figures of the power and area recovery of release 1.1, computed and recorded with no bound: they are the job's aims,
# not the specification's limits, and scripts/release_aims.py compares them with the aims of flow/aims-1.1.toml.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
