run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
trial_entry_state,placed,61.0,0,,,,8388,,entry state and rename map alone at 256 entries; count loop met
entries_192,placed,30.6,0,,,,17074,,ENTRIES 192; 79427 placed instances
entries_194,placed,35.3,0,,,,17225,,ENTRIES 194; 80847 placed instances
entries_196,placed,33.1,0,,,,17272,,ENTRIES 196; 80761 placed instances
entries_224,placed,30.3,0,,,,18075,,ENTRIES 224; 89517 placed instances
entries_256,placed,29.8,0,,,,19007,,ENTRIES 256; 96897 placed instances
