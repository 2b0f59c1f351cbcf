[power]
sources.VDD = [["Metal5", 10.0, 20.0]]
sources.VSS = [["Metal5", 10.0, 30.0]]
