# release 2.0, the 900 MHz grade: three entries per bank queue, 64-word SRAMs
ENTRIES := 3
CHANNEL_SRAM := fakeregfile_64x64
RTL_DEFINES :=
CHANNEL_LEVEL := msch_channel_900
TOP_LEVEL := msch_900
CHANNEL_DESIGN := designs/msch_channel.json
TOP_DESIGN := design.json
CHANNEL_OUTLINE := 92.556 87.210
BLOCK_ID := 4d530200
