# RTL SOURCES
# The package comes first, and each level lists its wrappers after its own modules.
HCA_PKG := rtl/hca_pkg.sv

hca_tag_bank_FILES := $(HCA_PKG) \
  $(sort $(wildcard rtl/hca_bank_*.sv)) \
  rtl/hca_tag_bank.sv \
  rtl/hca_sram_256x128.sv \
  rtl/hca_clock_gate.sv \
  rtl/hca_check_enable.sv

hca_bus_if_FILES := $(HCA_PKG) \
  $(sort $(wildcard rtl/hca_bi_*.sv)) \
  rtl/hca_bus_if.sv \
  rtl/hca_sram_64x256.sv \
  rtl/hca_clock_gate.sv \
  rtl/hca_check_enable.sv

hca_top_FILES := $(HCA_PKG) \
  $(filter-out $(HCA_PKG),$(hca_tag_bank_FILES) $(hca_bus_if_FILES)) \
  $(sort $(wildcard rtl/hca_top_*.sv)) \
  rtl/hca_top.sv
