[power]
macro_mw.fakeram7_256x32 = 1.13
