# six-entry derivative at 800 MHz: six entries per bank queue, 128-word SRAMs
ENTRIES := 6
CHANNEL_SRAM := fakeregfile_128x64
RTL_DEFINES := MSCH_ENTRIES=6
CHANNEL_LEVEL := msch_channel_e6
TOP_LEVEL := msch_e6
CHANNEL_DESIGN := designs/msch_channel_e6.json
TOP_DESIGN := designs/msch_e6.json
BLOCK_ID := 4d53e600
CHANNEL_OUTLINE := 115.722 109.080
