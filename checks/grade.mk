# The 115 MHz grade's design description

GRADE_115_PERIOD := 8.696
GRADE_115_DESIGN := design_115.json

.PHONY: design-115 check-design-115

# design_115.json is generated: edit design.json and run this
design-115:
	python3 checks/grade_design.py --design $(DESIGN_JSON) --grade $(GRADE_115_DESIGN) --period $(GRADE_115_PERIOD)

check-design-115:
	python3 checks/grade_design.py --design $(DESIGN_JSON) --grade $(GRADE_115_DESIGN) --period $(GRADE_115_PERIOD) --check
