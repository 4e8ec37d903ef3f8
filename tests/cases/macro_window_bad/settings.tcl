# A macro window that no tree net can meet, read after the low-power settings. One round only judges.
set macro_clock_window {0.39 0.41}
set macro_clock_rounds 1
