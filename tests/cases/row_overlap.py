# ---------------------------------------------------------------
# row_overlap.py : second copy 0.05 um too far west
# ---------------------------------------------------------------

# Run by scripts/row_drc.py on the row. The second copy then overlaps the
# first by 0.05 um and leaves a gap of 0.05 um to the third.
second = [instance for instance in row.each_inst()
          if abs(instance.dcplx_trans.disp.x - die.width()) < 1e-6]
if len(second) != 1:
    raise RuntimeError("row_overlap: no copy at x = %.3f um" % die.width())
second[0].dcplx_trans = db.DCplxTrans(db.DVector(die.width() - 0.05, 0))
print("row_overlap: second copy moved to x = %.3f um" % (die.width() - 0.05))
