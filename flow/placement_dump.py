import os

path = os.path.join(os.environ["LTM_PNR_OUT"], "placement.csv")
with open(path, "w") as handle:
    handle.write("x,y,type,name\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{location.x},{location.y},{cell.type},{name}\n")
