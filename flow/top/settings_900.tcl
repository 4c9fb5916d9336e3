# Engine top at 900 MHz: settings that differ from the released grade, by stage
