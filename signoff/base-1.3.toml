# The base of release 1.3 is a functional ECO on the routed base of release 1.2: its outline, pins, clock tree and
# placement stay as they were. The patch's AND gates and the capacity spare groups are added, and the cells that
# the patch removes are listed below from its report (build/flow/base-1.3/functional/patch.txt).
[frozen]
start = "build/flow/base-1.2/results/sky130hd/bde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_recon/g_chroma[0].u_sample/eco12_18", "u_recon/g_chroma[0].u_sample/eco12_19", "u_recon/g_chroma[0].u_sample/eco12_20",
  "u_recon/g_chroma[0].u_sample/eco12_21", "u_recon/g_chroma[0].u_sample/eco12_22", "u_recon/g_chroma[0].u_sample/eco12_23",
  "u_recon/g_chroma[1].u_sample/eco12_29", "u_recon/g_chroma[1].u_sample/eco12_30", "u_recon/g_chroma[1].u_sample/eco12_31",
  "u_recon/g_chroma[1].u_sample/eco12_32", "u_recon/g_chroma[1].u_sample/eco12_33", "u_recon/g_chroma[1].u_sample/eco12_34",
  "u_regfile/eco12_70", "u_regfile/eco12_71", "u_regfile/eco12_72", "u_regfile/eco12_73",
  "spare_g62_sdfxtp_1", "spare_g63_sdfxtp_1", "spare_g64_sdfxtp_1", "spare_g65_sdfxtp_1", "spare_g66_sdfxtp_1",
  "spare_g67_sdfxtp_1", "spare_g68_sdfxtp_1", "spare_g69_sdfxtp_1", "spare_g70_sdfxtp_1", "spare_g71_sdfxtp_1",
  "spare_g72_sdfxtp_1", "spare_g73_sdfxtp_1", "spare_g74_sdfxtp_1", "spare_g75_sdfxtp_1", "spare_g76_sdfxtp_1",
  "spare_g77_sdfxtp_1", "spare_g78_sdfxtp_1", "spare_g79_sdfxtp_1",
]
reason = "the twelve OR gates behind chroma bits 8 to 3 and the four cells of release 1.2's PARAM bit 8 are removed by the patch, which replaces the ORs by AND gates with an inverted input and returns the bit to its 1.1 net; each new capacity spare group holds a scan flop with its clock tied low, in no chain; no clock buffer is added, moved or resized"
